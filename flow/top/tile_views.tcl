# Tile views for the top

source flow/kit.tcl
set corner $::env(CORNER)
set out $::env(OUT_DIR)
set_thread_count 4

# Read the placed tile with this corner's Liberty alone, since with two corners
# loaded the fast view would get the slow clock-to-output
read_db build/fbc_tile/3_place.odb
suppress_message STA 1212
foreach lib $kit_libs {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}

# Copy the tile's constraints without set_driving_cell, which write_timing_model
# would count into every arc of the view
set source [open flow/constraints/fbc_tile_func.sdc]
set copy [open $out/fbc_tile_views.sdc w]
set dropping 0
foreach line [split [read $source] "\n"] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    set dropping 1
  }
  if {!$dropping} {
    puts $copy $line
  }
  if {$dropping && ![regexp {\\\s*$} $line]} {
    set dropping 0
  }
}
close $source
close $copy
read_sdc $out/fbc_tile_views.sdc

# Write the timing model from placement parasitics
source $kit_rc
estimate_parasitics -placement
write_timing_model -library_name fbc_tile_$corner -cell_name fbc_tile $out/fbc_tile_$corner.lib
puts "tile_views: wrote $out/fbc_tile_$corner.lib"

# Write the abstract once, with every layer the tile uses blocked over its area
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/fbc_tile.lef
  puts "tile_views: wrote $out/fbc_tile.lef"
}
