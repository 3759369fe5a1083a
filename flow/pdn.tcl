# Power grid

source $::env(SETTINGS)
source flow/kit.tcl
source flow/load.tcl
set out $::env(OUT_DIR)
set_thread_count 4

read_db $out/2_3_pins.odb

# Build the level's grid
source $pdn_script
pdngen

# Stop on an open supply pin or a grid in pieces
check_supplies
write_db $out/2_4_pdn.odb
