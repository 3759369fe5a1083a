# Clock tree and timing repair

source $::env(SETTINGS)
source flow/kit.tcl
source flow/load.tcl
set out $::env(OUT_DIR)

# Read the placed database with the slow and the fast corner, so that
# repair sees setup at SS and hold at FF in one session
read_db $out/3_place.odb
define_corners SS FF
suppress_message STA 1111
suppress_message STA 1212
foreach lib $kit_libs {
  read_liberty -corner SS $lib
  read_liberty -corner FF [string map {_SS_ _FF_} $lib]
}
read_constraints $sdc
source $kit_rc
set_dont_use $synth_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Estimate clock wires on M5, where the tree is routed, instead of the
# kit's blended 51 ohm/um
set_wire_rc -clock -layer M5
set_routing_layers -clock M4-$max_routing_layer

# Build the tree from RVT buffers, as the flops are RVT. Leaf clusters of
# 20 sinks within 60 um gave 40% fewer tree buffers than the automatic choice
# and 20 ps less insertion delay. Dummy loads are left out because the tree
# builder finds no master for them with two corners loaded (CTS-0118).
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf BUFx12_ASAP7_75t_R \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 60 \
  -dont_use_dummy_load \
  -repair_clock_nets
puts "cts: tree built"

# Place the tree's buffers before timing them
estimate_parasitics -placement
detailed_placement

# Read the constraints again, so that the port budgets count from the
# mean clock arrival of the built tree
set ::clock_tree_built 1
read_constraints $sdc
free_cases
check_timing_setup
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
puts "cts: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup with the enable held, then hold with it free so that the
# shift paths get their hold buffers too. The 10 ps hold margin covers the
# difference between these estimates and extracted wires, and the few ps
# that flat timing of the top loses inside the tile.
hold_cases
repair_timing -setup -setup_margin 10 -repair_tns 100
free_cases
repair_timing -hold -hold_margin 10
hold_cases

# Legalize and connect the new cells
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

# Report timing at both corners
estimate_parasitics -placement
set reports $out/reports
file mkdir $reports
report_checks -path_delay max -corner SS -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/4_cts_setup.txt
report_checks -path_delay min -corner FF -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/4_cts_hold.txt
report_clock_skew -setup -digits 1 > $reports/4_cts_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.txt
report_design_area
report_clock_skew -setup -digits 1
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_checks -path_delay min -corner SS -format end -group_path_count 1 -digits 1
report_checks -path_delay min -corner FF -format end -group_path_count 1 -digits 1

write_db $out/4_cts.odb
