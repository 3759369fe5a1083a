# Top ECO on the routed database: slew, setup and hold repaired on extracted
# wires, then routed again

source $::env(SETTINGS)
source flow/kit.tcl
source flow/load.tcl
source flow/top/spine.tcl
set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports

# Read the routed top with both corners
read_db $out/5_route.odb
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
set ::clock_tree_built 1
read_constraints $sdc
check_timing_setup
set_false_path -from [get_ports {scan_en test_mode}]
source $kit_rc
set_wire_rc -clock -layer M5
set_dont_use $synth_dont_use

# Note every cell and net, to count what the repair touches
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

# Extract the routed wires with the kit's rules, as the final stage does. Nets
# that the repair below changes are estimated from their placement; every
# other net keeps its extracted parasitics.
define_process_corner -ext_model_index 0 SS
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/5_route.spef
estimate_parasitics -placement
read_spef -corner SS $out/5_route.spef
read_spef -corner FF $out/5_route.spef
hold_cases
puts "eco: before, on extracted wires"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 3 > $reports/5_3_eco_electrical_before.txt
report_checks -path_delay max -corner SS -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/5_3_eco_setup_before.txt
report_checks -path_delay min -corner FF -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/5_3_eco_hold_before.txt

# Repair slew and load, then setup with the test controls held, then hold
# with them free, with the kit's delay cells allowed for hold alone
free_cases
repair_design -slew_margin 5 -cap_margin 5
hold_cases
repair_timing -setup -setup_margin 5 -repair_tns 100
free_cases
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set hold_before [hold_buffer_names]
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin 10
set_dont_use [get_lib_cells $hold_cells]
place_hold_buffers $hold_before
hold_cases

# Legalize the new and resized cells with every other cell held in place
lassign [snapshot] cells_repaired nets_repaired
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
    continue
  }
  if {[dict get $cells_before $name] eq [dict get $cells_repaired $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $locked] unchanged cells held for legalization"
move_cells_off_tiles
if {[catch {detailed_placement} message]} {
  # Some new cell found no free site within reach: let its neighbours move
  # too, and route their nets again with the rest
  puts "eco: legalization with unchanged cells held stopped ($message); again with them free"
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set locked {}
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count the cells and nets that the repair touched
lassign [snapshot] cells_after nets_after
set touched_cells 0
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    incr touched_cells
  }
}
set touched_nets 0
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    incr touched_nets
  }
}
puts "eco: $touched_cells cells added, moved or resized, $touched_nets nets changed"

# Route every net again from the global router, with the routing stage's
# layers and adjustments. Routing only the touched nets around the kept
# wires failed: over a thousand hold buffers stand under the wires of other
# nets, which had no guides to move in, and the detailed router reached
# about a million violations in its first pass.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set_routing_layers -signal $min_routing_layer-M8
set_routing_layers -clock M4-M8
set_global_routing_layer_adjustment $min_routing_layer-M6 0.25
set_global_routing_layer_adjustment M8 1.0
set_global_routing_layer_adjustment M7 -0.6
global_route -congestion_iterations 20 -verbose -congestion_report_file $reports/5_3_eco_congestion.rpt
global_connect
check_supplies
check_power_grid -net VDD_SW

# Route in detail up to M7, and count the router's markers
set drc_report $reports/5_3_eco_drc.rpt
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
set markers 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "eco: $markers DRC violations left by the router"
check_antennas -report_file $reports/5_3_eco_antennas.txt
write_db $out/5_eco.odb

# Time the result on newly extracted wires
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/5_eco.spef
read_spef -corner SS $out/5_eco.spef
read_spef -corner FF $out/5_eco.spef
puts "eco: after, on extracted wires"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 3 > $reports/5_3_eco_electrical.txt
report_checks -path_delay max -corner SS -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/5_3_eco_setup.txt
report_checks -path_delay min -corner FF -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/5_3_eco_hold.txt
