# Top global and detailed routing

source $::env(SETTINGS)
source flow/kit.tcl
source flow/load.tcl
source flow/top/spine.tcl
source flow/top/tile_clocks.tcl
source flow/top/timing_fixes.tcl
set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports

# Read the tree with both corners and the port budgets that follow it
read_db $out/4_cts.odb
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

# Route signals and the tree up to M7, under the power-only M8 and M9.
# FastRoute blocks the layer above a hardened block's top obstruction when
# that layer is the highest routing layer, so with M7 on top it counted no M7
# over the tiles. M8 is therefore listed with no capacity, which leaves M7
# open over the tiles and keeps every wire off M8.
set_routing_layers -signal $min_routing_layer-M8
set_routing_layers -clock M4-M8
set_global_routing_layer_adjustment $min_routing_layer-M6 0.25
set_global_routing_layer_adjustment M8 1.0

# Even so, FastRoute counts 5 of the 9 M7 tracks of each routing cell over a
# tile as taken where no net or shape is (a north tile of top-cts-13), and it
# then sent the port wires round through the channels and the edge band
# (805 overflows, 1,534 port nets turned aside). M7 gets 60% more capacity,
# which gives back about the free tracks over the tiles. The spine's M7 is
# counted high by as much, and carries under one wire a cell.
set_global_routing_layer_adjustment M7 -0.6

# Without -allow_congestion the router stops with an error (GRT-0119) on
# any overflow left, so repair and detailed routing start from a clean result
global_route -congestion_iterations 20 -verbose \
  -congestion_report_file $reports/5_1_congestion.rpt
puts "route: global routing has no overflow"

# Read the port budgets on the global routes' parasitics. They count from the
# register nearest the mean clock arrival when they are read, and read with
# no wires they counted from a register that sat 11.6 ps ahead of the routed
# mean at FF on top-route-7 (19.2 ps behind it on top-route-6). OpenSTA keeps
# the first reference, so they are read once.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints $sdc
check_timing_setup
report_tile_clocks [tile_insertion [lindex $macro_libs 0]]

# The test controls switch only between modes, so their paths are not
# repaired for speed
set_false_path -from [get_ports {scan_en test_mode}]

# Repair on the global routes' parasitics, written out and read back, so
# that every net keeps its route's values and only the nets that a repair
# changes take placement estimates. Hold repair with the routes estimated
# inside the router's incremental mode had not finished its first pass after
# 47 minutes, and hold repaired on placement estimates with clock wires taken
# as M5 missed by up to 46.5 ps on the routes (top-route-5). The repairs are
# legalized and routed again in the incremental mode, which keeps the routes
# of every net that they leave alone: routing every net again moved the
# clock pins by 18 ps on average and up to 78 ps (5% to 95%: -13 to +69 ps),
# against -5 ps on average in the incremental mode, in a trial of this
# stage. A second round repairs what the new routes changed.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
proc repair_on_routes {round hold_margin} {
  global out setup_margin hold_cells

  # The estimate writes a file for each corner, named after it
  estimate_parasitics -global_routing -spef_file $out/5_1_global.spef
  puts "route: round $round, timing on the global routes"
  report_tns -digits 1
  report_wns -digits 1
  report_worst_slack -min -digits 1
  global_route -start_incremental
  estimate_parasitics -placement
  foreach corner {SS FF} {
    read_spef -corner $corner $out/5_1_global_$corner.spef
  }
  free_cases
  repair_design -slew_margin 30 -cap_margin 20
  hold_cases
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap
  free_cases

  # Free the kit's delay cells for hold repair alone. Each quad input needs
  # 40 to 60 ps of delay at FF, which took three or four buffers a bit.
  set hold_before [hold_buffer_names]
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin $hold_margin
  spread_hold_buffers $hold_before
  split_hold_fanout $hold_before split_route_$round
  hold_cases

  # Hold repair declines lane 7's quad input paths, which then missed by
  # 22.6 ps at FF before detailed routing on release-3 and by 17.9 ps on
  # its routes. Delay cells ahead of those flops close them here, so that
  # the ECO stage need not add cells on the routed database.
  insert_delay_cells route_$round $hold_margin $setup_margin
  set_dont_use [get_lib_cells $hold_cells]

  file delete $out/5_1_global_SS.spef $out/5_1_global_FF.spef

  # Legalize and route the changed nets
  move_cells_off_tiles
  detailed_placement
  global_route -end_incremental
}
repair_on_routes 1 12
repair_on_routes 2 8

# Repair slew once more on the routes of the second round. Hold buffers are
# moved beside their loads after repair_design has run, and on release-3's
# routes a flop with the weakest drive then fed two of them at 401.6 ps
# against 320 ps. The routes also exceeded the global routes' slew by more
# than the former 20% margin (a scan enable buffer at 348.8 ps), so the
# margin is 30%. It is a round of its own because the resizer stops
# (EST-0104) when the database changed outside it since the parasitics
# were read, as the moves of the hold buffers do.
# Size up the scan flops of the weakest drive whose loads see more slew than
# the limit less the margin. On top-route-10's routes such flops fed hold
# buffers moved beside their loads at up to 424 ps against 320 ps, and the
# resizer leaves them, since no scan flop is free to it. The third size is
# the largest that keeps QN, so the flop keeps its nets.
proc size_weak_scan_flops {limit_ps} {
  set sized 0
  foreach cell [get_cells -filter "ref_name =~ SDFHx1_*" *] {
    set worst 0.0
    set output [get_pins -of_objects $cell -filter "direction == output"]
    foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set slew [get_property $pin slew_max_rise]
      set worst [expr {max($worst, $slew, [get_property $pin slew_max_fall])}]
    }
    if {$worst <= $limit_ps} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set master [[ord::get_db] findMaster [string map {SDFHx1_ SDFHx3_} [[$inst getMaster] getName]]]
    if {$master eq "NULL"} {
      error "route: no larger scan flop for [[$inst getMaster] getName]"
    }
    $inst swapMaster $master
    incr sized
  }
  puts "route: $sized scan flops over [format %.0f $limit_ps] ps at their loads sized up"
}

proc repair_slew_on_routes {} {
  global out
  estimate_parasitics -global_routing -spef_file $out/5_1_global.spef
  puts "route: slew round, timing on the global routes"
  global_route -start_incremental
  estimate_parasitics -placement
  foreach corner {SS FF} {
    read_spef -corner $corner $out/5_1_global_$corner.spef
  }
  free_cases
  repair_design -slew_margin 30 -cap_margin 20
  size_weak_scan_flops 246.0
  hold_cases
  file delete $out/5_1_global_SS.spef $out/5_1_global_FF.spef
  move_cells_off_tiles
  detailed_placement
  global_route -end_incremental
}
repair_slew_on_routes

global_connect
check_placement -verbose
check_supplies
check_power_grid -net VDD_SW

# Report timing before detailed routing
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_global_electrical.txt
report_tile_clocks [tile_insertion [lindex $macro_libs 0]]
report_checks -path_delay max -corner SS -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/5_1_global_setup.txt
report_checks -path_delay min -corner FF -group_path_count 10 -digits 1 > $reports/5_1_global_hold.txt
puts "route: timing before detailed routing"
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_checks -path_delay min -corner SS -format end -group_path_count 1 -digits 1
report_checks -path_delay min -corner FF -format end -group_path_count 1 -digits 1
write_db $out/5_1_global.odb

# Route in detail up to M7
set drc_report $reports/5_2_route_drc.rpt
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
detailed_route \
  -output_drc $drc_report \
  -drc_report_iter_step 5 \
  -verbose 1

# Count the router's remaining violations
set markers 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "route: $markers DRC violations left by the router"
check_antennas -report_file $reports/5_2_antennas.txt

write_db $out/5_route.odb
