# Timing and slew ECO on the routed database

source $::env(SETTINGS)
source flow/kit.tcl
source flow/load.tcl
set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports

# Read the routed level with both corners and its macros' views
read_db $out/5_route.odb
define_corners SS FF
suppress_message STA 1111
suppress_message STA 1212
foreach lib $kit_libs {
  read_liberty -corner SS $lib
  read_liberty -corner FF [string map {_SS_ _FF_} $lib]
}
if {[info exists macro_libs]} {
  foreach lib $macro_libs {
    read_liberty -corner SS $lib
    read_liberty -corner FF [string map {_SS.lib _FF.lib} $lib]
  }
}
set ::clock_tree_built 1
read_constraints $sdc
source $kit_rc
set_wire_rc -clock -layer M5
set_dont_use $synth_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_layers -clock M4-$max_routing_layer

# Extract the routed wires, as sign-off does, and time them at both corners
define_process_corner -ext_model_index 0 SS
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/5_route.spef
read_spef -corner SS $out/5_route.spef
read_spef -corner FF $out/5_route.spef
puts "eco: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 3 > $reports/5_3_eco_electrical_before.txt
report_check_types -max_slew -max_capacitance -violators -digits 3

# Note every cell and net, so that only what the repair touches is routed again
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

# Repair slew and load on the extracted wires, then setup with the test
# controls held and hold with them free
global_route -start_incremental
free_cases
repair_design -slew_margin 5 -cap_margin 5
hold_cases
repair_timing -setup -setup_margin 5 -repair_tns 100
free_cases
repair_timing -hold -hold_margin 10
hold_cases
detailed_placement
check_placement -verbose

# Drop the wires of every net whose pins changed, moved or were resized
lassign [snapshot] cells_after nets_after
set touched_cells [dict create]
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    dict set touched_cells $name 1
  }
}
set rerouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $touched_cells [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "eco: [dict size $touched_cells] cells added, moved or resized, $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt
global_connect

# Route the dropped nets in detail, and count the router's markers
set drc_report $reports/5_3_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set markers 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "eco: $markers DRC violations left by the router"
check_antennas -report_file $reports/5_3_eco_antennas.txt

# Time the result on newly extracted wires
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/5_eco.spef
read_spef -corner SS $out/5_eco.spef
read_spef -corner FF $out/5_eco.spef
puts "eco: after"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 3 > $reports/5_3_eco_electrical.txt
report_check_types -max_slew -max_capacitance -violators -digits 3
write_db $out/5_eco.odb
