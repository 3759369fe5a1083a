# Top ECO on the routed database

source $::env(SETTINGS)
source flow/kit.tcl
source flow/load.tcl
source flow/top/spine.tcl
source flow/top/timing_fixes.tcl
source flow/top/eco_fixes.tcl
source flow/top/held_wires.tcl
source flow/top/clock_eco.tcl
set out $::env(OUT_DIR)
set reports $out/reports
# The routed database that this pass repairs, and the name of its result:
# 5_route into 5_3_eco, and again 5_3_eco into 5_4_eco where the first
# pass's routed changes miss
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
file mkdir $reports
file delete -force {*}[glob -nocomplain $reports/${eco_out}_*]
set started [clock seconds]

# Read the routed top with both corners
read_db $out/$eco_in.odb
define_corners SS FF
suppress_message STA 1111
suppress_message STA 1212
foreach lib $kit_libs {
  read_liberty -corner SS $lib
  read_liberty -corner FF [string map {_SS_ _FF_} $lib]
}
foreach lib $macro_libs {
  read_liberty -corner SS $lib
  read_liberty -corner FF [string map {_SS.lib _FF.lib} $lib]
}
source $kit_rc
set_wire_rc -clock -layer M5
set_dont_use $synth_dont_use
set block [ord::get_db_block]

# Hold every clock net and every cell on one. Resizing a flop or a tree
# cell would change the load of a routed clock net, and the tree was
# balanced on those loads. The cells are freed again for hold repair, which
# refuses to buffer a net whose loads are all held and resizes nothing.
set clock_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets [$net getName] $net
  }
}
foreach pin [all_registers -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL"} {
    dict set clock_nets [$net getName] $net
  }
}
set held_nets {}
set held_cells [dict create]
set tree_cells [dict create]
set fixed 0
dict for {name net} $clock_nets {
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      dict set held_cells [$inst getName] $inst
    }
    if {[$iterm isOutputSignal]} {
      dict set tree_cells [$inst getName] 1
      if {![$inst isFixed]} {
        $inst setPlacementStatus FIRM
        incr fixed
      }
    }
  }
}
puts "eco: [dict size $clock_nets] clock nets and [dict size $held_cells] cells on them held,\
  [dict size $tree_cells] tree cells, $fixed of them newly fixed"

# Note every cell and net, to find what the repair changes
proc snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}
lassign [snapshot] cells_before nets_before

# Read the extracted wires for both corners. Nets that the repair changes
# fall back to placement estimates, and every other net keeps its
# extracted values.
estimate_parasitics -placement
read_spef -corner SS $out/$eco_in.spef
read_spef -corner FF $out/$eco_in.spef

# Read the port budgets on the extracted wires, since their reference
# register is picked when they are read
set ::clock_tree_built 1
read_constraints $sdc
check_timing_setup

# The test controls switch only between modes, so their paths are not
# repaired for speed
set_false_path -from [get_ports {scan_en test_mode}]
hold_cases
report_slack before
report_checks -path_delay max -corner SS -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/${eco_out}_setup_before.txt
report_checks -path_delay min -corner FF -group_path_count 10 -digits 1 > $reports/${eco_out}_hold_before.txt
report_electrical before $reports/${eco_out}_electrical_before.txt

# Split the clock leaves whose far sinks see too slow an edge on their
# routed wires. The sign-off limit is 60 ps at TT; the split takes 55 ps at
# SS, where the edges are 7% slower on top-eco-6's slowest leaf. The nets
# that it changes fall back to placement estimates from here on.
lassign [split_slow_leaves 55] split_changed split_added
set eco_spef $out/$eco_in.spef
if {[llength $split_changed]} {
  set eco_spef $out/${eco_out}_input.spef
  spef_without $out/$eco_in.spef $eco_spef $split_changed
  estimate_parasitics -placement
  read_spef -corner SS $eco_spef
  read_spef -corner FF $eco_spef
}
set clock_routed [concat $split_changed $split_added]
set file [open $out/${eco_out}_clock_nets.txt w]
puts $file [join $clock_routed \n]
close $file
foreach name $split_added {
  lappend held_nets [$block findNet $name]
}
puts "eco: [llength $split_added] clock leaves split, [llength $clock_routed] clock nets to route again"

# Bring the port registers' clock to their mean first, by flavour swaps of
# the tree's cells alone, so that the repairs below time the clock that
# sign-off sees. Sign-off holds the port registers within 44.4 ps of their
# mean at every corner; the swaps aim at 30 ps at SS.
set clock_swaps [balance_port_registers 30 10 8]
puts "eco: [expr {[llength $clock_swaps] / 2}] tree cells swapped to a faster flavour for the port registers"

# Read the port budgets again, since their reference register is the one
# nearest the mean arrival, which the swaps moved
read_constraints $sdc
check_timing_setup
set_false_path -from [get_ports {scan_en test_mode}]
hold_cases
report_slack "after clock flavour swaps"

# Take delay cells that hold no longer needs off the paths that fail setup,
# and let the nets that change fall back to placement estimates
set spare_nets [remove_spare_hold_cells $setup_margin 10]
if {[llength $spare_nets]} {
  set eco_spef $out/${eco_out}_input.spef
  spef_without $out/$eco_in.spef $eco_spef [concat $split_changed $spare_nets]
  estimate_parasitics -placement
  read_spef -corner SS $eco_spef
  read_spef -corner FF $eco_spef
  report_slack "after taking off spare delay cells"
}

# Setup first by threshold flavour swaps, which keep every wire, so that a
# database whose misses they close needs no routing again. On release-3's
# routed top, sizing and buffering left one setup miss of -32.5 ps after
# the hold repair and 168 nets to route again, whose detailed routing sweeps
# the whole die in every pass.
hold_cases
swap_flavours_for_setup $setup_margin 6 2.0
report_slack "after flavour swaps"

# The resizer stops (EST-0104) when cells changed outside it since the
# parasitics were read. The swaps changed no wire, so the extracted values
# are read again as they are.
estimate_parasitics -placement
read_spef -corner SS $eco_spef
read_spef -corner FF $eco_spef

# Repair slew and load with the test controls free, then setup with them
# held, by sizing alone and only where the swaps left a miss. The cells on
# clock nets are freed for slew repair alone, since it stops (RSZ-3006)
# where it buffers a net with a held load, such as a flop's scan input on
# top-route-9. A held cell that it resizes gets its master back, so that no
# routed clock net changes.
free_cases
set held_masters [dict create]
dict for {name inst} $held_cells {
  dict set held_masters $name [[$inst getMaster] getName]
  $inst setDoNotTouch 0
}
repair_design -slew_margin 10 -cap_margin 10
set restored 0
dict for {name inst} $held_cells {
  set master [dict get $held_masters $name]
  if {[[$inst getMaster] getName] ne $master} {
    replace_cell $name $master
    incr restored
  }
  $inst setDoNotTouch 1
}
puts "eco: $restored cells on clock nets resized by slew repair and given their masters back"

# Size up cells on the paths that the swaps left failing, by replace_cell
# rather than repair_timing. On a routed top, repair_timing takes the
# parasitics as the detailed routes' and starts the global router's
# incremental mode, whose callback on a resized cell stopped the session
# with a segmentation fault (GlobalRouter::addDirtyNet from
# dbInst::swapMaster, top-route-11 in SizeUpMove, top-route-10 with
# -sequence vt_swap). replace_cell outside the resizer sets no callback.
hold_cases
report_checks -path_delay max -corner SS -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/${eco_out}_setup_swapped.txt
set sized [size_up_for_setup $setup_margin 3 2.0]
report_slack "after sizing"
report_electrical "after slew repair and sizing" $reports/${eco_out}_electrical_repaired.txt

# Read the extracted values again, since the resizer stops (EST-0104) on
# cells that changed outside it. Every wire is still in place.
if {$restored || [llength $sized]} {
  estimate_parasitics -placement
  read_spef -corner SS $eco_spef
  read_spef -corner FF $eco_spef
}

# Repair hold where it misses, with the kit's delay cells freed for this
# alone. The new delay cells are spread between their drivers and loads, as
# the routing stage does: moved beside their loads (top-eco-7), they left
# flop outputs driving long wires to them, with edges up to 537 ps at 9
# pins after routing.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set hold_margin 5
if {[worst_slack min FF] < 0 || [worst_slack min SS] < 0} {
  dict for {name inst} $held_cells {
    $inst setDoNotTouch 0
  }
  free_cases
  set hold_before [hold_buffer_names]
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin $hold_margin
  spread_hold_buffers $hold_before
  split_hold_fanout $hold_before split_eco
  hold_cases
  report_slack "after hold repair"

  # Delay cells ahead of the flops that the repair left failing hold
  insert_delay_cells eco 0 $setup_margin
  set_dont_use [get_lib_cells $hold_cells]
  dict for {name inst} $held_cells {
    $inst setDoNotTouch 1
  }
  report_slack "after delay cells"

  # Take back setup that the hold fixes cost, by flavour swaps
  swap_flavours_for_setup $setup_margin 6 2.0
  report_slack "after hold repair and flavour swaps"
}

# Setup that sizing and the swaps left, by a faster flavour on the launch
# register's clock path, with hold and the port registers' spread guarded
if {[worst_slack max SS] < 0} {
  skew_launch_for_setup 30 $hold_margin 0
  report_slack "after clock swaps for setup"
}

# Whether a cell changed only its threshold voltage in place, which keeps
# its wires, since the flavours share one layout
proc flavour_swap {before after} {
  lassign $before master_before location_before orient_before
  lassign $after master_after location_after orient_after
  return [expr {$location_before eq $location_after && $orient_before eq $orient_after &&
    [regsub {_(R|L|SL)$} $master_before {}] eq [regsub {_(R|L|SL)$} $master_after {}]}]
}

# Legalize the new and resized cells with every other cell held in place.
# Cells swapped in flavour alone are held too: in a run of this stage on
# top-route-11 the legalizer moved 5 of them, and their nets were routed
# again.
lassign [snapshot] cells_repaired nets_repaired
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
    continue
  }
  set before [dict get $cells_before $name]
  set repaired [dict get $cells_repaired $name]
  if {$before eq $repaired || [flavour_swap $before $repaired]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $locked] cells unchanged or swapped in flavour alone locked for legalization"
move_cells_off_tiles
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
check_supplies
check_power_grid -net VDD_SW

# Count what changed, and take the wires off every net that changed or
# touches a changed cell
lassign [snapshot] cells_after nets_after
set added 0
set resized 0
set moved 0
set changed_cells {}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
    incr resized
  } elseif {[dict get $cells_before $name] ne $state} {
    incr moved
  } else {
    continue
  }
  lappend changed_cells $name
}
set wired_cells {}
set swapped 0
foreach name $changed_cells {
  if {[dict exists $cells_before $name] && [flavour_swap [dict get $cells_before $name] [dict get $cells_after $name]]} {
    incr swapped
  } else {
    lappend wired_cells $name
  }
}
set removed 0
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    incr removed
  }
}
puts "eco: $added cells added, $resized resized ($swapped of them in flavour alone), $moved moved, $removed removed"

set changed_nets [dict create]
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set changed_nets $name 1
  }
}
foreach name $wired_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] 1
    }
  }
}
foreach name [dict keys $changed_nets] {
  if {[dict exists $clock_nets $name] && [lsearch -exact $clock_routed $name] < 0} {
    error "eco: clock net $name changed"
  }
}
foreach name $clock_routed {
  dict set changed_nets $name 1
}

# Give back the wires that the repairs took off nets they left as they
# were. Hold repair drops the wires of many nets whose pins and cells it
# does not change in the end: 671 of them beside 242 changed nets in a
# trial of this stage, which the stage's former detailed routing of the
# whole die had routed anew without notice.
set lost {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [dict exists $changed_nets $name] ||
      [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  lappend lost $name
}
lassign [restore_wires $out/$eco_in.odb $lost] restored missing
foreach name $missing {
  dict set changed_nets $name 1
}
puts "eco: $restored unchanged nets given back their routed wires, [llength $missing] with none to give back"

foreach name [dict keys $changed_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $changed_nets] nets to route again"

# Release the clock holds and write the repaired top for its routing,
# which runs in a session of its own because the detailed router needs
# most of the memory. The cells are released too: a second pass that read
# them still held took none of them into its hold repair, which then
# stopped on a scan input with every load held (RSZ-3009, release-5).
foreach net $held_nets {
  $net setDoNotTouch 0
}
dict for {name inst} $held_cells {
  $inst setDoNotTouch 0
}
write_db $out/${eco_out}_repaired.odb
puts [format "eco: wrote ${eco_out}_repaired.odb after %.1f min" [expr {([clock seconds] - $started) / 60.0}]]
