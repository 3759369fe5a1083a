# Top global placement

source $::env(SETTINGS)
source flow/kit.tcl
source flow/load.tcl
set out $::env(OUT_DIR)
set_thread_count 4

# Time the tile and the SRAMs by their own views
lappend kit_libs {*}$macro_libs
load_stage $out/2_4_pins.odb
check_macros

# The flow frees scan_en and test_mode so that their trees are built. They switch only
# between modes, so their paths are not repaired for speed.
set_false_path -from [get_ports {scan_en test_mode}]
global_placement -timing_driven -density $place_density
write_db $out/3_1_global.odb
