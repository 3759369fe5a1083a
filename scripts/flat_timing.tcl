# Flat timing of the top with its tiles

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set started [clock seconds]
file mkdir $reports
set results [open $reports/result.txt w]

if {![info exists script_name]} {
  set script_name flat_timing
}
proc progress {message} {
  puts "$::script_name: $::mode $::corner: $message ([expr {[clock seconds] - $::started}] s)"
  flush stdout
}

proc record {key value} {
  puts $::results "$key $value"
  flush $::results
}

# Run a step and stop on any warning that is not listed as known
proc strict {what script {known {}}} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} message]
  set log [sta::redirect_string_end]
  set bad {}
  foreach line [split $log "\n"] {
    if {![regexp {^(Warning|Error)} $line]} continue
    set listed 0
    foreach pattern $known {
      if {[regexp $pattern $line]} { set listed 1 }
    }
    if {!$listed} { lappend bad $line }
  }
  if {$failed || [llength $bad]} {
    puts [join [lrange $bad 0 9] "\n"]
    error "$what: [expr {$failed ? $message : "[llength $bad] warnings, the first: [lindex $bad 0]"}]"
  }
}

proc in_ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

# Check every input before reading any
foreach name {FLAT_TILE_NETLIST FLAT_TILE_SPEF FLAT_TOP_NETLIST} {
  if {![file readable $::env($name)]} { error "missing input: $::env($name)" }
}
foreach file $::env(FLAT_SDC) {
  if {![file readable $file]} { error "missing constraints: $file" }
}
set top_spef $::env(FLAT_TOP_SPEF)
if {$top_spef ne "" && ![file readable $top_spef]} { error "missing input: $top_spef" }

# Copy the kit's sequential Liberty without the condition on the clock
# gates' falling arc. With SE or ENA held at 1 that condition disables the
# gate's rising arc in OpenSTA, and every register behind the gate would go
# untimed in scan shift.
source flow/kit.tcl
set copies $reports/liberty
file mkdir $copies
set libs {}
set mended 0
foreach lib $kit_libs {
  set lib [string map [list _SS_ _${corner}_] $lib]
  if {[string match *_SEQ_* $lib]} {
    set file [open $lib]
    set text [read $file]
    close $file
    incr mended [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    set lib $copies/[file tail $lib]
    set file [open $lib w]
    puts -nonewline $file $text
    close $file
  }
  lappend libs $lib
}
if {!$mended} { error "liberty: no clock gate arc to mend in the sequential Liberty" }

# Read the kit's Liberty at this corner and the SRAM views, which are typical only
set sram_libs [glob -nocomplain build/kit/*.lib]
if {[llength $sram_libs] != 3} { error "expected three SRAM views in build/kit, found [llength $sram_libs]: run make kit" }
strict "liberty" {
  foreach lib $libs {
    read_liberty $lib
  }
  foreach lib $sram_libs {
    read_liberty $lib
  }
} {{^Warning 1212: .*timing group from output port}}
progress "read [expr {[llength $libs] + 3}] Liberty files, $mended clock gate arcs mended"

# Link the top with every tile instance as the tile netlist
strict "link" {
  read_verilog $::env(FLAT_TILE_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design fbc_top
}
set tiles [get_cells -filter "ref_name == fbc_tile" *]
if {[llength $tiles] != 8} { error "link: expected 8 fbc_tile instances, found [llength $tiles]" }
progress "linked fbc_top with [llength $tiles] tiles"

# Annotate the top, then each tile instance. The tiles go second because a
# net that crosses a tile port joins the top's part of it only when that
# part is already read, while the top's file would replace a joined net.
if {$top_spef ne ""} {
  strict "top parasitics" [list read_spef $top_spef]
}
foreach tile $tiles {
  strict "tile parasitics" [list read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)]
}
progress "read parasitics for [llength $tiles] tiles[expr {$top_spef eq "" ? ", none for the top" : " and the top"}]"

# Apply 5% OCV on cells and nets. The mode's SDC sets the same figures and
# adds 10% on the SRAMs.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Read the mode's constraints on the built tree. The parasitics are read
# once, ahead of them, because each SDC sets its loads before it asks for
# the first clock arrival, and the joined tile nets could not be read twice.
set ::clock_tree_built 1
foreach file $::env(FLAT_SDC) {
  strict "constraints $file" [list read_sdc $file]
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
progress "read [llength $::env(FLAT_SDC)] constraint files for $mode"

# Print the mean clock arrival that the port budgets count from. Note that
# it is taken over the registers of both levels here.
foreach clock [all_clocks] {
  set mean [format %.1f [mean_clock_arrival [get_name $clock]]]
  record mean_arrival_[get_name $clock] $mean
  progress "mean arrival of [get_name $clock] $mean ps"
}

# Count unannotated drivers inside the tiles and in the top
report_parasitic_annotation -report_unannotated > $reports/annotation.txt
set annotation [open $reports/annotation.txt]
set counts {unannotated_tile 0 unannotated_top 0 partial_tile 0 partial_top 0 loadless 0}
set section ""
set totals {}
set tile_prefixes {}
foreach tile $tiles {
  lappend tile_prefixes [string map {[ \\[ ] \\]} [get_full_name $tile]]/
}
proc level_of {name} {
  foreach prefix $::tile_prefixes {
    if {[string first $prefix $name] == 0} { return tile }
  }
  return top
}
proc loadless {name} {
  set driver [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
  return [expr {[llength [get_fanout -from $driver -levels 1 -flat]] == 1}]
}
set inner {}
foreach line [split [read $annotation] "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set section unannotated
    dict set totals unannotated $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set section partial
    dict set totals partial $count
  } elseif {[regexp {^ (\S+)$} $line -> driver]} {
    set level [level_of $driver]
    if {$section eq "unannotated" && ($top_spef ne "" || $level eq "tile") && [loadless $driver]} {
      dict incr counts loadless
    } else {
      dict incr counts ${section}_$level
    }
  } elseif {[regexp {^  (\S+)$} $line -> load] && $section eq "partial" && $level eq "tile" && [level_of $load] eq "tile"} {
    dict set inner $driver 1
  }
}
close $annotation
foreach section {unannotated partial} {
  if {![dict exists $totals $section]} { error "annotation: no count of $section drivers in $reports/annotation.txt" }
  set listed [expr {[dict get $counts ${section}_tile] + [dict get $counts ${section}_top]
    + ($section eq "unannotated" ? [dict get $counts loadless] : 0)}]
  if {$listed != [dict get $totals $section]} {
    error "annotation: $listed $section drivers listed against [dict get $totals $section] counted"
  }
}
dict for {key value} $counts {
  record $key $value
}
record partial_tile_inner [dict size $inner]
progress "unannotated drivers: [dict get $counts unannotated_tile] in tiles, [dict get $counts unannotated_top] in the top,\
  [dict get $counts loadless] with no load; partly annotated: [dict get $counts partial_tile] in tiles,\
  [dict get $counts partial_top] in the top"

# Hold the annotation to its limit. Without top parasitics only the nets
# inside the tiles can be held to it.
set limit $::env(FLAT_ANNOTATION_LIMIT)
if {$top_spef eq ""} {
  set missing [expr {[dict get $counts unannotated_tile] + [dict size $inner]}]
  set judged "tile nets"
} else {
  set missing [expr {[tcl::mathop::+ {*}[dict values $counts]] - [dict get $counts loadless]}]
  set judged "nets"
}
if {$missing > $limit} {
  error "annotation: $missing $judged without full parasitics, over the limit of $limit (annotation.txt)"
}
progress "annotation: $missing $judged without full parasitics, limit $limit"

# Stop here when the session only loads the design for another script
if {[info exists flat_load_only]} return

# Check for unclocked registers, loops and unconstrained endpoints once a
# mode, since the corner changes none of them
if {$corner eq "SS"} {
  set unclocked 0
  foreach pin [all_registers -clock_pins] {
    if {![string is double -strict [get_property $pin arrival_max_rise]]} { incr unclocked }
  }
  record unclocked_registers $unclocked
  check_setup -verbose -no_clock -loops -generated_clocks > $reports/check_setup.txt
  set file [open $reports/check_setup.txt]
  set findings [llength [regexp -all -inline -line {^\S.*$} [read $file]]]
  close $file
  record check_setup_lines $findings
  check_setup -verbose -unconstrained_endpoints > $reports/unconstrained.txt
  set file [open $reports/unconstrained.txt]
  set loose {tile 0 top 0}
  set counted 0
  foreach line [split [read $file] "\n"] {
    if {[regexp {There are (\d+) unconstrained endpoints} $line -> counted]} continue
    if {[regexp {^  (\S+)$} $line -> pin]} { dict incr loose [level_of [string map {[ \\[ ] \\]} $pin]] }
  }
  close $file
  if {[dict get $loose tile] + [dict get $loose top] != $counted} {
    error "check_setup: [dict get $loose tile] + [dict get $loose top] endpoints listed against $counted counted"
  }
  record unconstrained_tile [dict get $loose tile]
  record unconstrained_top [dict get $loose top]
  progress "$unclocked registers with no clock arrival, $findings findings in check_setup.txt,\
    unconstrained endpoints: [dict get $loose tile] in tiles, [dict get $loose top] in the top"
}

# Time every path
set sides [expr {$corner eq "SS" ? {max min} : {min}}]
foreach side $sides {
  set word [dict get {max setup min hold} $side]
  record ${word}_wns [in_ps [sta::worst_slack_cmd $side]]
  record ${word}_tns [in_ps [sta::total_negative_slack_cmd $side]]
  record ${word}_violators [sta::endpoint_violation_count $side]
  report_checks -path_delay $side -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pin fanout} -digits 1 > $reports/$word.rpt
  progress "$word timed"
}

# Sort the leaf cells into tiles and top
set tile_cells {}
foreach tile $tiles {
  set pattern [string map {[ \\[ ] \\]} [get_full_name $tile]]/*
  lappend tile_cells {*}[get_cells $pattern]
}
set top_cells [get_cells -filter "ref_name != fbc_tile" *]
set top_starts [concat $top_cells [all_inputs -no_clocks]]
set top_ends [concat $top_cells [all_outputs]]

# Time each class of path apart: the top alone, into a tile, out of a tile
# and inside a tile
proc worst {side from to} {
  set ends [find_timing_paths -path_delay $side -from $from -to $to -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} { return none }
  return [format %.1f [get_property [lindex $ends 0] slack]]
}
set classes [list top $top_starts $top_ends into_tile $top_starts $tile_cells \
  out_of_tile $tile_cells $top_ends in_tile $tile_cells $tile_cells]
foreach side $sides {
  set word [dict get {max setup min hold} $side]
  foreach {class from to} $classes {
    record ${word}_$class [worst $side $from $to]
  }
  foreach {class from to} [lrange $classes 3 8] {
    report_checks -path_delay $side -from $from -to $to -group_path_count 10 -sort_by_slack \
      -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 1 > $reports/${word}_$class.rpt
  }
  progress "$word timed by class of path"
}

record seconds [expr {[clock seconds] - $started}]
record complete 1
close $results
progress "done"
