# Repair and detailed placement

source $::env(SETTINGS)
source flow/kit.tcl
source flow/load.tcl
set out $::env(OUT_DIR)
set_thread_count 4

load_stage $out/3_2_scan.odb
check_timing_setup
estimate_parasitics -placement

# Buffer every port
buffer_ports -buffer_cell $kit_port_buffer

# Spread the tie cells and repair slew, load and fanout
repair_tie_fanout -separation 5 [join $kit_tie_low /]
repair_tie_fanout -separation 5 [join $kit_tie_high /]
repair_design

# Repair setup on functional paths, with the enable held again
hold_cases
repair_timing -setup

# Connect the supplies of new cells
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supplies

# Report timing at SS with the constraints as sign-off reads them
estimate_parasitics -placement
set reports $out/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/3_place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/3_place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.txt
report_design_area
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 3 -format end -digits 1

write_db $out/3_place.odb
