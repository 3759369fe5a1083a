# Top floorplan

source $::env(SETTINGS)
source flow/kit.tcl
source flow/load.tcl
set out $::env(OUT_DIR)
set_thread_count 4

# Read the kit, the SRAMs and the tile abstract
lappend kit_libs {*}$macro_libs
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $macro_lefs] {
  read_lef $lef
}
read_kit_liberty
read_verilog $out/1_synth.v
link_design $design
read_constraints $sdc

# Size the die from the tile outline
set block [ord::get_db_block]
set tile_master [[ord::get_db] findMaster fbc_tile]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
set column_pitch [expr {ceil(($tile_width + $tile_channel_min) / $column_grid) * $column_grid}]
set tile_channel [expr {$column_pitch - $tile_width}]
set spine_y [expr {$edge_band + $tile_height}]
set north_y [expr {$spine_y + $spine_height}]
set east_x [expr {$west_band + 4 * $column_pitch - $tile_channel}]
set die_width [expr {$east_x + $east_width}]
set die_height [expr {2 * $edge_band + 2 * $tile_height + $spine_height}]
puts [format "floorplan: tile %.3f x %.3f um, channel %.3f um, die %.3f x %.3f um" \
  $tile_width $tile_height $tile_channel $die_width $die_height]

# Keep the outermost rails off the die edge, where their vias would be dropped
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_margin $die_width [expr {$die_height - $core_margin}]] \
  -site $kit_site
source $kit_tracks

# Collect the macros by master and lane
set tiles {}
set staging {}
set header_data {}
set header_tag {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  switch $master {
    fbc_tile {
      regexp {g_lane\\?\[(\d+)\\?\]} $name -> lane
      dict set tiles $lane $name
    }
    fakeregfile_128x64 {
      regexp {g_lane\\?\[(\d+)\\?\]} $name -> lane
      dict lappend staging $lane $name
    }
    fakeram_256x128 {
      lappend header_data $name
    }
    fakeram7_64x21 {
      lappend header_tag $name
    }
  }
}
if {[dict size $tiles] != 8 || [dict size $staging] != 8 || [llength $header_data] != 1 || [llength $header_tag] != 1} {
  error "expected 8 tiles, 8 lanes of staging SRAMs and one of each header SRAM"
}

# Place lane L's tile in column L/2, south and mirrored for even L, north for odd L
dict for {lane name} $tiles {
  set column [expr {$lane / 2}]
  set x [expr {$west_band + $column * $column_pitch}]
  if {$lane % 2 == 0} {
    place_macro -macro_name $name -location [list $x $edge_band] -orientation MX
  } else {
    place_macro -macro_name $name -location [list $x $north_y] -orientation R0
  }
}

# Place each lane's staging pair back to back in its spine segment, pins facing outward
set staging_width [ord::dbu_to_microns [[[ord::get_db] findMaster fakeregfile_128x64] getWidth]]
set staging_height [ord::dbu_to_microns [[[ord::get_db] findMaster fakeregfile_128x64] getHeight]]
set staging_y [expr {$spine_y + ($spine_height - $staging_height) / 2}]
dict for {lane names} $staging {
  set column [expr {$lane / 2}]
  set quarter [expr {$lane % 2 == 0 ? 0.25 : 0.75}]
  set centre [expr {$west_band + $column * $column_pitch + $quarter * $tile_width}]
  lassign [lsort $names] west east
  place_macro -macro_name $west -location [list [expr {$centre - $staging_width}] $staging_y] -orientation R0
  place_macro -macro_name $east -location [list $centre $staging_y] -orientation MY
}

# Place the header SRAMs against the east edge, pins facing the east block's logic
set data_master [[ord::get_db] findMaster fakeram_256x128]
set data_x [expr {$die_width - $sram_halo_x - [ord::dbu_to_microns [$data_master getWidth]]}]
set data_y [expr {$spine_y + $spine_height / 2 - [ord::dbu_to_microns [$data_master getHeight]] / 2}]
place_macro -macro_name [lindex $header_data 0] -location [list $data_x $data_y] -orientation R0
set tag_master [[ord::get_db] findMaster fakeram7_64x21]
set tag_x [expr {$die_width - $sram_halo_x - [ord::dbu_to_microns [$tag_master getWidth]]}]
set tag_y [expr {$data_y + [ord::dbu_to_microns [$data_master getHeight]] + 2 * $sram_halo_y + 1.08}]
place_macro -macro_name [lindex $header_tag 0] -location [list $tag_x $tag_y] -orientation R0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Block placement over both tile rows west of the east block: tiles, channels and edge bands
set east_dbu [ord::microns_to_dbu $east_x]
foreach {y0 y1} [list 0 $spine_y $north_y $die_height] {
  odb::dbBlockage_create $block 0 [ord::microns_to_dbu $y0] $east_dbu [ord::microns_to_dbu $y1]
}

# Keep rows only where cells may go: drop the tile rows' sites west of the east block
set spine_lo [ord::microns_to_dbu $spine_y]
set spine_hi [ord::microns_to_dbu $north_y]
set row_start [expr {$east_dbu + [ord::microns_to_dbu $tile_halo]}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $spine_lo && [$box yMax] <= $spine_hi} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set first [expr {(($row_start - [$box xMin] + $site_width - 1) / $site_width) * $site_width + [$box xMin]}]
  set count [expr {([$box xMax] - $first) / $site_width}]
  set name [$row getName]
  set y [$box yMin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $first $y $orient HORIZONTAL $count $site_width
}

# Insert taps and end caps, with rows cut around the SRAMs
tapcell \
  -distance $tap_distance \
  -tapcell_master $kit_tap_cell \
  -endcap_master $kit_tap_cell \
  -halo_width_x $sram_halo_x \
  -halo_width_y $sram_halo_y

# Place each tile clock gate on the first free site beside its tile's clock pin, since the
# placer does not weigh the gated clock net and would pull the gate to the sequencer
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    lappend fixed [$inst getBBox]
  }
}
foreach inst [$block getInsts] {
  if {![regexp {g_lane\\?\[(\d+)\\?\]\.u_tile_icg} [$inst getName] -> lane]} {
    continue
  }
  set tile [$block findInst [dict get $tiles $lane]]
  set pin [[$tile findITerm clk] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set width [[$inst getMaster] getWidth]

  # Take the row nearest the tile that spans the pin
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $pin_x || [$box xMax] < $pin_x + $width} {
      continue
    }
    if {[$box yMin] < $spine_lo || [$box yMax] > $spine_hi} {
      continue
    }
    set gap [expr {$lane % 2 == 0 ? [$box yMin] - $spine_lo : $spine_hi - [$box yMax]}]
    if {$best eq "" || $gap < $best_gap} {
      set best $row
      set best_gap $gap
    }
  }
  set box [$best getBBox]
  set site_width [[$best getSite] getWidth]
  set x [expr {[$box xMin] + (($pin_x - [$box xMin]) / $site_width) * $site_width}]

  # Step east past any tap or end cap in the way
  set clear 0
  while {!$clear} {
    set clear 1
    foreach other $fixed {
      if {[$other yMin] < [$box yMax] && [$other yMax] > [$box yMin] && [$other xMin] < $x + $width && [$other xMax] > $x} {
        set x [expr {$x + $site_width}]
        set clear 0
        break
      }
    }
  }
  $inst setOrient [$best getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus FIRM
  lappend fixed [$inst getBBox]
  puts "floorplan: [$inst getName] at ([ord::dbu_to_microns $x], [ord::dbu_to_microns [$box yMin]]) um"
}

report_design_area
write_db $out/2_1_floorplan.odb
