# Routed tile views for the top

source $::env(SETTINGS)
source flow/kit.tcl
set corner $::env(CORNER)
set odb $::env(VIEW_ODB)
set spef $::env(VIEW_SPEF)
set out $::env(VIEW_DIR)

# Read the tile with this corner's Liberty alone, since with two corners
# loaded the fast view would get the slow clock-to-output
read_db $odb
suppress_message STA 1212
foreach lib $kit_libs {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}

# Copy the constraints without set_driving_cell, which write_timing_model
# would count into every arc of the view
set source [open $sdc]
set copy [open $out/fbc_tile_views_$corner.sdc w]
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

# Time the built tree with its propagated latency, on extracted wires once
# the tile is routed and on placement estimates before. The constraints are
# read ahead of the wires on purpose: in the other order, release-3's slow
# view took the constraints' 5% late derate into its arcs (clk to body_last
# at 10 fF: 530.6 ps, against 510.6 ps in this order and 511.3 ps timed
# directly without derate), and the top applies its own derate to the
# tile's arcs. Why the order changes the derating was not traced.
if {$spef ne ""} {
  set ::clock_tree_built 1
  read_sdc $out/fbc_tile_views_$corner.sdc
  read_spef $spef
  puts "tile_views: $corner view of $odb with $spef"
} else {
  read_sdc $out/fbc_tile_views_$corner.sdc
  source $kit_rc
  estimate_parasitics -placement
  puts "tile_views: $corner view of $odb with placement estimates"
}

write_timing_model -library_name fbc_tile_$corner -cell_name $design $out/fbc_tile_$corner.lib
puts "tile_views: wrote $out/fbc_tile_$corner.lib"

# Write the abstract once, with every layer the tile uses blocked over its area
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/fbc_tile.lef
  puts "tile_views: wrote $out/fbc_tile.lef"
}
