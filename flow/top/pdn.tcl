# Top power grid

source $::env(SETTINGS)
source flow/kit.tcl
source flow/load.tcl
set out $::env(OUT_DIR)
set_thread_count 4

read_db $out/2_2_scan.odb
set block [ord::get_db_block]

# Create the supply nets
foreach {name type} {VDD POWER VDD_SW POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $net setSpecial
  $net setSigType $type
}

# Connect the tiles to the switched rail and everything else to the always-on rail
add_global_connection -net VDD_SW -inst_pattern {g_lane.*u_tile} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {^(?!g_lane.*u_tile$).*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW

# Rails and straps of the spine and east block
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}

# M7 straps repeat every twelfth of a column, so the signal bundles between them line up over tiles and spine
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fbc_tile"} {
    lappend columns [[$inst getBBox] xMin]
  }
}
set columns [lsort -integer -unique $columns]
set column_pitch [ord::dbu_to_microns [expr {[lindex $columns 1] - [lindex $columns 0]}]]
set m7_pitch [expr {$column_pitch / 12.0}]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset [expr {[ord::dbu_to_microns [lindex $columns 0]] + $m7_offset}] -nets {VDD VSS}

# Meshes of all three nets, so every bump lands on straps of its own net
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset -nets {VDD VDD_SW VSS}
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset -nets {VDD VDD_SW VSS}

# Join the layers; V6 and V8 cut pitches widened to the deck's spacing
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles: switched-rail and ground M7 straps down to the tile's M6 pins
define_pdn_grid -name tile -macro -cells fbc_tile -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid tile -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset -nets {VDD_SW VSS}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tile -layers {M7 M8}

# SRAMs: their M4 pins meet the M5 straps
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo [list $sram_halo_x $sram_halo_y $sram_halo_x $sram_halo_y]
add_pdn_connect -grid sram -layers {M4 M5}

# Keep the core grid out of the edge bands west of the east block, which carry only the lanes' pin wires
set tile_width [ord::dbu_to_microns [[[ord::get_db] findMaster fbc_tile] getWidth]]
set east_x [expr {[ord::dbu_to_microns [lindex $columns end]] + $tile_width}]
set die [$block getDieArea]
set band_obstructions {}
foreach {y0 y1} [list 0 $edge_band [expr {[ord::dbu_to_microns [$die yMax]] - $edge_band}] [ord::dbu_to_microns [$die yMax]]] {
  foreach level {1 2 3 4 5 6 7} {
    set layer [[ord::get_db_tech] findLayer M$level]
    lappend band_obstructions [odb::dbObstruction_create $block $layer 0 [ord::microns_to_dbu $y0] [ord::microns_to_dbu $east_x] [ord::microns_to_dbu $y1]]
  }
}
pdngen
foreach obstruction $band_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Stop on a supply pin left open or a grid in pieces, the switched rail included
check_supplies
check_power_grid -net VDD_SW
write_db $out/2_3_pdn.odb
