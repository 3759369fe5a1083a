# Top fill, final database, netlist and parasitics

source $::env(SETTINGS)
source flow/kit.tcl
source flow/load.tcl
set out $::env(OUT_DIR)
set reports $out/reports

# Read the routed top after its ECO passes with the slow and the fast corner
read_db $out/5_4_eco.odb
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

# Fill every gap in the rows with plain fillers. Decaps are left out
# because their M1 could meet the routed wires.
set fillers {}
foreach vt $synth_vt {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies
check_power_grid -net VDD_SW

# Write the database, the DEF and the netlist ahead of extraction, which
# drops the router's patches
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells [concat $fillers $kit_tap_cell] $out/6_final.v
puts "final: wrote 6_final.odb, 6_final.def and 6_final.v"

# Extract parasitics with the kit's rules
define_process_corner -ext_model_index 0 SS
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/6_final.spef
read_spef -corner SS $out/6_final.spef
read_spef -corner FF $out/6_final.spef
puts "final: wrote 6_final.spef"

# Read the port budgets on the extracted wires, as sign-off does
set ::clock_tree_built 1
read_constraints $sdc

# Report timing on the extracted wires, setup at SS and hold at both corners
file mkdir $reports
report_checks -path_delay max -corner SS -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/6_final_setup.txt
report_checks -path_delay min -corner FF -group_path_count 10 -digits 1 > $reports/6_final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt
report_design_area
report_clock_skew -setup -digits 1
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_checks -path_delay min -corner SS -format end -group_path_count 1 -digits 1
report_checks -path_delay min -corner FF -format end -group_path_count 1 -digits 1
