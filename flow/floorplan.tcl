# Floorplan

source $::env(SETTINGS)
source flow/kit.tcl
set out $::env(OUT_DIR)
set_thread_count 4

# Read the kit and the netlist
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
  read_lef $lef
}
read_kit_liberty
read_verilog $out/1_synth.v
link_design $design

# Sum the cell area with every flop at its scan size
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    incr flops
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
puts [format "floorplan: %d cells, %d flops, %.1f um2 with scan flops" [llength [$block getInsts]] $flops $cell_area]

# Solve the die for the aspect ratio and the core for the utilization
set site [[[ord::get_db] findMaster $kit_tap_cell] getSite]
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set core_target [expr {$cell_area / $utilization}]
set grow [expr {($aspect_ratio - 1.0) * 2.0 * $core_margin}]
set core_height [expr {(-$grow + sqrt($grow * $grow + 4.0 * $aspect_ratio * $core_target)) / (2.0 * $aspect_ratio)}]
set rows [expr {int(ceil($core_height / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2.0 * $core_margin}]
set sites [expr {int(round(($aspect_ratio * $die_height - 2.0 * $core_margin) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2.0 * $core_margin}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, %d rows of %d sites, %.1f%% of the core" \
  $die_width $die_height $core_width $core_height $rows $sites [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

# Make the rows
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site $kit_site

# Record the sized area for the target check
odb::dbDoubleProperty_create $block flow_sized_cell_area $cell_area

# Add tracks and taps
source $kit_tracks
tapcell \
  -distance $tap_distance \
  -tapcell_master $kit_tap_cell \
  -endcap_master $kit_tap_cell

write_db $out/2_1_floorplan.odb
