# Global placement

source $::env(SETTINGS)
source flow/kit.tcl
source flow/load.tcl
set out $::env(OUT_DIR)
set_thread_count 4

# Read the grid and stop on an illegal macro
load_stage $out/2_4_pdn.odb
check_macros

# Place for timing
global_placement -timing_driven -density $place_density
write_db $out/3_1_global.odb
