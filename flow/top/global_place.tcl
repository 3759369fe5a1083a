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
# Put each tile clock enable's flop, and the inverter after it, on the free sites
# east of the tile's clock gate. The gate is clocked a tile insertion delay ahead
# of the flops, which leaves the enable no time for a long wire.
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [$inst getPlacementStatus] eq "FIRM"} {
    lappend fixed [$inst getBBox]
  }
}
foreach gate [$block getInsts] {
  if {![string match {*u_tile_icg*} [$gate getName]]} {
    continue
  }
  set chain {}
  set driver [[[$gate findITerm ENA] getNet] getFirstOutput]
  while {$driver ne "NULL" && [llength $chain] < 3} {
    set cell [$driver getInst]
    set chain [linsert $chain 0 $cell]
    if {[[$cell getMaster] isSequential]} {
      break
    }
    set driver [[[$cell findITerm A] getNet] getFirstOutput]
  }
  if {![[[lindex $chain 0] getMaster] isSequential]} {
    error "place: no flop found behind [$gate getName]"
  }
  set box [$gate getBBox]
  set x [$box xMax]
  foreach cell $chain {
    set width [[$cell getMaster] getWidth]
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
    $cell setPlacementStatus PLACED
    $cell setOrient [$gate getOrient]
    $cell setLocation $x [$box yMin]
    $cell setPlacementStatus FIRM
    lappend fixed [$cell getBBox]
    set x [expr {$x + $width}]
    puts "place: [$cell getName] beside [$gate getName]"
  }
}

global_placement -timing_driven -density $place_density
write_db $out/3_1_global.odb
