# Top clock tree and timing repair

source $::env(SETTINGS)
source flow/kit.tcl
source flow/load.tcl
source flow/top/spine.tcl
source flow/top/tile_clocks.tcl
source flow/top/timing_fixes.tcl
set out $::env(OUT_DIR)

# Read the placed top with the slow and the fast corner. The tile has a view
# for each corner, the SRAMs a typical view alone.
read_db $out/3_place.odb
define_corners SS FF
suppress_message STA 1111
suppress_message STA 1212
foreach lib $kit_libs {
  read_liberty -corner SS $lib
  read_liberty -corner FF [string map {_SS_ _FF_} $lib]
}
foreach lib $macro_libs {
  read_liberty -corner SS $lib
  read_liberty -corner FF [string map {_SS.lib _FF.lib} $lib]
}
read_constraints $sdc
source $kit_rc
set_dont_use $synth_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Take the SRAMs' clock pins off the core clock, so that the tree builder
# does not put them on a macro tree clocked ahead of the flops
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk wclk rclk}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend sram_clock_pins $iterm [$net getName]
    $iterm disconnect
  }
}
puts "cts: [expr {[llength $sram_clock_pins] / 2}] SRAM clock pins held apart"

# Estimate clock wires on M5, as in the tile
set_wire_rc -clock -layer M5
set_routing_layers -clock M4-$max_routing_layer

# Build the trees. The tile pins carry their own insertion delay in the
# view, and the builder counts it when it balances them against the flops.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf BUFx12_ASAP7_75t_R \
  -sink_clustering_enable \
  -sink_clustering_size 12 \
  -sink_clustering_max_diameter 40 \
  -dont_use_dummy_load \
  -repair_clock_nets
puts "cts: tree built"

# Give each SRAM a clock buffer of its own beside its clock pins, fed from two
# nets above the nearest leaf of the ungated core tree. The SRAM is then
# clocked ahead of the flops on that leaf, and the balancing below delays it
# to the lead that its write inputs' hold time needs.
proc ungated {net root} {
  while {[$net getName] ne $root} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set parent [[[$driver getInst] findITerm A] getNet]
  if {![ungated $parent clk_core]} {
    continue
  }
  set above [$parent getFirstOutput]
  if {$above ne "NULL" && [string match BUF* [[[$above getInst] getMaster] getName]]} {
    set parent [[[$above getInst] findITerm A] getNet]
  }
  lappend leaves [$driver getInst] $parent
}
puts "cts: [expr {[llength $leaves] / 2}] ungated leaf buffers of the core clock"
if {![llength $leaves]} {
  error "cts: no ungated leaf buffers of the core clock"
}

set sram_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set sram_index 0
set pins_by_sram [dict create]
foreach {iterm name} $sram_clock_pins {
  dict lappend pins_by_sram [[$iterm getInst] getName] $iterm
}
dict for {sram iterms} $pins_by_sram {
  set pin [[lindex $iterms 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  foreach {leaf parent} $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_parent $parent
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$sram_index]
  set net [odb::dbNet_create $block clknet_sram_$sram_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best_parent
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation [expr {$x - [$sram_buffer getWidth]}] $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked by clkbuf_sram_%d from %s, whose leaf is %.1f um away" $sram $sram_index \
    [$best_parent getName] [ord::dbu_to_microns $best_distance]]
  incr sram_index
}

# Place the tree's buffers before timing them
estimate_parasitics -placement
move_cells_off_tiles
detailed_placement


# Read the constraints again, so that the port budgets count from the
# mean clock arrival of the built tree
set ::clock_tree_built 1
read_constraints $sdc
free_cases
check_timing_setup

# The test controls switch only between modes, so their paths are not
# repaired for speed
set_false_path -from [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# Cut every leaf whose clock pins see more slew than the bound, or whose
# sinks spread too far for one driver. Clusters of 20 sinks within 60 um
# left ten leaves of 10 to 20 sinks over 96 to 167 um, and their pins broke
# the 60 ps clock slew limit at TT by up to 116 ps on the routes, which
# track the estimates at SS here (top-route-5). A leaf is cut along its
# longer side into groups of at most 50 um and of a share of its sinks that
# meets the bound. A buffer's copies on its parent net drive the new groups,
# and below a clock gate new buffers drive every group.
set leaf_slew_bound_ps 40.0
set leaf_span_um 50.0
proc cut_leaves {} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
  set cut 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    if {![string match BUF* $driver_master] && ![string match ICG* $driver_master]} {
      continue
    }
    set sinks {}
    set slew 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {![$master isSequential] || [string match ICG* [$master getName]]} {
        continue
      }
      lappend sinks $iterm
      set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
      set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
    if {[llength $sinks] < 4 || [llength $sinks] != [expr {[$net getITermCount] - 1}]} {
      continue
    }
    set box [$net getTermBBox]
    set span [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]
    set groups_wanted [expr {max(ceil($span / $::leaf_span_um), ceil($slew / $::leaf_slew_bound_ps))}]
    if {$groups_wanted < 2} {
      continue
    }
    set axis [expr {[$box dx] >= [$box dy] ? 0 : 1}]
    set keyed {}
    foreach iterm $sinks {
      lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set size [expr {int(ceil(double([llength $keyed]) / $groups_wanted))}]
    set groups {}
    for {set start 0} {$start < [llength $keyed]} {incr start $size} {
      lappend groups [lrange $keyed $start [expr {$start + $size - 1}]]
    }
    if {[string match ICG* $driver_master]} {
      set parent $net
      set master $buffer_master
      set first 0
      set drivers {}
    } else {
      set parent [[$driver_inst findITerm A] getNet]
      set master [$driver_inst getMaster]
      set first 1
      set drivers [list $driver_inst]
    }
    foreach group [lrange $groups $first end] {
      set number [incr ::cut_buffers]
      set copy [odb::dbInst_create $block $master clkbuf_cut_$number]
      set copy_net [odb::dbNet_create $block clknet_cut_$number]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect $parent
      [$copy findITerm Y] connect $copy_net
      foreach pair $group {
        [lindex $pair 1] connect $copy_net
      }
      lappend drivers $copy
    }
    foreach inst $drivers group $groups {
      set sum_x 0
      set sum_y 0
      foreach pair $group {
        lassign [[[lindex $pair 1] getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $inst setPlacementStatus PLACED
    }
    incr cut
    puts [format "cts: leaf %s, %d sinks over %.1f um at %.1f ps, cut in %d" [$net getName] [llength $sinks] \
      $span $slew [llength $groups]]
  }
  return $cut
}

# Judge the leaves with their wires taken as M3. Leaf nets route on M2 and
# M3 (86% of their wire on top-route-6), and a leaf of 9 sinks over 30 um
# that met the bound with M5 wires gave 82.9 ps at TT on top-route-10's
# routes (lane 5's quad slice).
set_wire_rc -clock -layer M3
estimate_parasitics -placement
set cut_buffers 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set cut [cut_leaves]
  puts "cts: pass $pass, $cut leaves cut, $cut_buffers buffers added in all"
  if {!$cut} {
    break
  }
  move_cells_off_tiles
  detailed_placement
  estimate_parasitics -placement
}
set_wire_rc -clock -layer M5

# Repeat the tree's long wires ahead of balancing. Nets of 100 to 210 um
# routed up to three times slower than estimated on top-route-11's global
# routes (clknet_1_1_2_clk_core 31.6 to 90.9 ps, clknet_leaf_12_clk_core
# 20.1 to 52.4 ps), while short nets kept close to their estimates.
set clock_wire_um 70
repair_clock_nets -max_wire_length $clock_wire_um
move_cells_off_tiles
detailed_placement
estimate_parasitics -placement

report_tile_clocks [tile_insertion [lindex $macro_libs 0]]

# Delay the early leaf groups, legalize the new buffers and time again
source flow/top/balance.tcl
move_cells_off_tiles
detailed_placement
estimate_parasitics -placement

# List clock nets whose pins still spread over two wire lengths
set long_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set box [$net getTermBBox]
  set span [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]
  if {$span > 2 * $clock_wire_um} {
    puts [format "cts: clock net %s spans %.1f um" [$net getName] $span]
    incr long_nets
  }
}
puts "cts: $long_nets clock nets span over [expr {2 * $clock_wire_um}] um"
report_tile_clocks [tile_insertion [lindex $macro_libs 0]]
report_clock_skew -setup -digits 1
puts "cts: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $out/4_1_tree.odb

# Repair setup with the test controls held, then hold with them free
hold_cases
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap
free_cases
# Free the kit's delay cells for hold repair alone. Each quad input needs
# 40 to 60 ps of delay at FF, which took three or four buffers a bit.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set hold_before [hold_buffer_names]
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin 10
set_dont_use [get_lib_cells $hold_cells]
spread_hold_buffers $hold_before
split_hold_fanout $hold_before split_cts
hold_cases

# Legalize and connect the new cells
move_cells_off_tiles
detailed_placement
optimize_mirroring

# Fix the tree's cells where they stand, so that the legalizations after
# later repairs leave the clock nets as the tree was timed
set firm 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock]} {
    [$driver getInst] setPlacementStatus FIRM
    incr firm
  }
}
puts "cts: $firm clock cells fixed in place"
check_placement -verbose
global_connect
check_supplies
check_power_grid -net VDD_SW

# Report timing at both corners
estimate_parasitics -placement
set reports $out/reports
file mkdir $reports
report_checks -path_delay max -corner SS -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/4_cts_setup.txt
report_checks -path_delay min -corner FF -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/4_cts_hold.txt
report_clock_skew -setup -digits 1 > $reports/4_cts_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.txt
report_design_area
report_clock_skew -setup -digits 1
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_checks -path_delay min -corner SS -format end -group_path_count 1 -digits 1
report_checks -path_delay min -corner FF -format end -group_path_count 1 -digits 1

write_db $out/4_cts.odb
