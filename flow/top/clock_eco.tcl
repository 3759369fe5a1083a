# Clock ECO on the routed top: bring the port registers' clock arrival to
# their mean by threshold flavour swaps of the tree's cells, which keep
# every wire, since the flavours share one layout.
#
# On top-eco-6 the port registers behind the gated clocks of lane 5's quad
# pins and lane 4's body entries arrived 50 to 90 ps after the mean of all
# port registers at SS on the extracted wires, where the tree was balanced
# on placement estimates: the subtrees below those clock gates route slower
# than estimated, while the balancing delay above them stays.

# Registers on the core clock reached from a data port, or reaching one,
# through combinational cells alone: the quad input registers, the body
# entries and the header entries with their select. Returns their clock pins.
proc port_register_clock_pins {} {
  set block [ord::get_db_block]
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    if {![regexp {^(quad|body|hdr_)} [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set front [list $net]
    set seen [dict create [$net getName] 1]
    while {[llength $front]} {
      set next {}
      foreach net $front {
        foreach iterm [$net getITerms] {
          if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
            dict set registers [$inst getName] $inst
            continue
          }
          foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if {$other_net eq "NULL" || [dict exists $seen [$other_net getName]]} {
              continue
            }
            if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
              dict set seen [$other_net getName] 1
              lappend next $other_net
            }
          }
        }
      }
      set front $next
    }
  }
  set pins {}
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[dict exists $registers [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# The clock input of a tree cell: a clock gate's CLK, a buffer's A
proc clock_input {inst} {
  set input ""
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set name [get_property $pin lib_pin_name]
    if {$name eq "CLK"} {
      return $pin
    }
    if {$input eq "" && $name eq "A"} {
      set input $pin
    }
  }
  return $input
}

# The tree cells from a clock pin up to the root, nearest first
proc clock_path_cells {pin} {
  set cells {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $other direction] eq "output"} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return $cells
    }
    set inst [$driver instance]
    lappend cells $inst
    set pin [clock_input $inst]
    if {$pin eq ""} {
      return $cells
    }
  }
  error "clock eco: no clock root above [get_full_name $pin]"
}

proc clock_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double $arrival]} {
    error "clock eco: no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

proc mean_of {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $values]}]
}

# Swap tree cells above late port registers to a faster flavour, pass by
# pass at SS, until every port register lies within target ps after the
# mean. In each pass each late register takes the cell nearest the root
# whose port registers below all arrive after the mean plus floor ps, so
# that a swap pulls no register that is not late toward the early side.
# Cells above a tile's clock pin or an SRAM's are left, since the tile
# flops and the SRAMs' write hold are balanced on them. Returns the swapped
# cells with their masters before.
proc balance_port_registers {target floor passes} {
  set ports [port_register_clock_pins]
  set db [ord::get_db]
  set protected [dict create]
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      foreach cell [clock_path_cells $pin] {
        dict set protected [get_full_name $cell] 1
      }
    }
  }
  set below [dict create]
  set paths [dict create]
  foreach pin $ports {
    set cells [lreverse [clock_path_cells $pin]]
    dict set paths [get_full_name $pin] $cells
    foreach cell $cells {
      dict lappend below [get_full_name $cell] $pin
    }
  }
  puts "clock eco: [llength $ports] port registers, [dict size $below] tree cells above them,\
    [dict size $protected] above tile or SRAM clock pins"

  set swapped {}
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set arrivals [dict create]
    foreach pin $ports {
      dict set arrivals [get_full_name $pin] [clock_arrival $pin]
    }
    set mean [mean_of [dict values $arrivals]]
    set late {}
    dict for {name arrival} $arrivals {
      if {$arrival > $mean + $target} {
        lappend late $name
      }
    }
    set values [dict values $arrivals]
    puts [format "clock eco: pass %d, mean %.1f ps, from %.1f to %.1f ps, %d later than %.1f ps" $pass $mean \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $late] [expr {$mean + $target}]]
    if {![llength $late]} {
      break
    }
    set chosen [dict create]
    foreach name $late {
      foreach cell [dict get $paths $name] {
        set cell_name [get_full_name $cell]
        if {[dict exists $protected $cell_name] || [dict exists $chosen $cell_name]} {
          continue
        }
        set faster [faster_flavour [[[sta::sta_to_db_inst $cell] getMaster] getName]]
        if {$faster eq "" || [$db findMaster $faster] eq "NULL"} {
          continue
        }
        set earliest 1e9
        foreach pin [dict get $below $cell_name] {
          set earliest [expr {min($earliest, [dict get $arrivals [get_full_name $pin]])}]
        }
        if {$earliest > $mean + $floor} {
          dict set chosen $cell_name $cell
          break
        }
      }
    }
    if {![dict size $chosen]} {
      puts "clock eco: pass $pass found no cell to swap"
      break
    }
    dict for {cell_name cell} $chosen {
      set inst [sta::sta_to_db_inst $cell]
      set master [[$inst getMaster] getName]
      lappend swapped $inst $master
      set dont_touch [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      replace_cell [$inst getName] [faster_flavour $master]
      $inst setDoNotTouch $dont_touch
    }
    puts "clock eco: pass $pass swapped [dict size $chosen] tree cells"
  }
  return $swapped
}

# Split each leaf whose register clock pins see more than limit ps of slew
# at SS on the extracted wires: the sinks farther along the leaf's longer
# side go to a copy of its buffer, placed at their centre and fed from the
# same net, as the tree's own leaf cut does. On top-eco-6 four leaves of
# 7 to 13 sinks, driven by BUFx12 with 19 to 23 ps at their output, reached
# 57 to 80 ps at their far sinks at TT over their routed wires. Returns the
# nets that the split changes and those it adds, which are routed again.
proc split_slow_leaves {limit} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set leaves [dict create]
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set slew [get_property $pin slew_max_rise]
    if {$slew eq "" || ![string is double $slew] || $slew <= $limit} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict set leaves [$net getName] $net
  }
  set changed {}
  set added {}
  set index 0
  dict for {name net} $leaves {
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || [llength [$net getBTerms]] || ![string match BUF* [[[$driver getInst] getMaster] getName]] ||
        [llength $sinks] < 2} {
      puts "clock eco: leaf $name left whole: no buffer drives it, or it has one sink"
      continue
    }
    set buffer [$driver getInst]
    set input [$buffer findITerm A]
    set parent [$input getNet]

    # Split a leaf once. A second pass of the stage on release-6 split
    # clknet_cut_7 again, and the BUFx2 balance buffer above it then drove
    # three BUFx8 inputs over 100 um with a 164 ps edge (setup -63.1 ps).
    set split_before [string match clkbuf_eco_split_* [$buffer getName]]
    foreach iterm [$parent getITerms] {
      if {[string match clkbuf_eco_split_* [[$iterm getInst] getName]]} {
        set split_before 1
      }
    }
    if {$split_before} {
      puts "clock eco: leaf $name left whole: it was split in an earlier pass"
      continue
    }
    # Order the sinks along the leaf's longer side, and give the far half
    # from the buffer to the copy
    set xs {}
    set ys {}
    foreach iterm $sinks {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    lassign [$buffer getLocation] bx by
    set keyed {}
    foreach iterm $sinks x $xs y $ys {
      lappend keyed [list [expr {$wide ? $x : $y}] $iterm $x $y]
    }
    set keyed [lsort -real -index 0 $keyed]
    set along [expr {$wide ? $bx : $by}]
    set half [expr {[llength $keyed] / 2}]
    set near_low [lrange $keyed 0 [expr {$half - 1}]]
    set near_high [lrange $keyed $half end]
    # The buffer keeps the half on its own side
    set low_centre 0.0
    foreach entry $near_low { set low_centre [expr {$low_centre + [lindex $entry 0]}] }
    set low_centre [expr {$low_centre / [llength $near_low]}]
    set high_centre 0.0
    foreach entry $near_high { set high_centre [expr {$high_centre + [lindex $entry 0]}] }
    set high_centre [expr {$high_centre / [llength $near_high]}]
    set moved [expr {abs($along - $low_centre) <= abs($along - $high_centre) ? $near_high : $near_low}]
    set cx 0.0
    set cy 0.0
    foreach entry $moved {
      set cx [expr {$cx + [lindex $entry 2]}]
      set cy [expr {$cy + [lindex $entry 3]}]
    }
    set cx [expr {int($cx / [llength $moved])}]
    set cy [expr {int($cy / [llength $moved])}]
    while {[$block findInst clkbuf_eco_split_$index] ne "NULL" || [$block findNet clknet_eco_split_$index] ne "NULL"} {
      incr index
    }
    set copy [odb::dbInst_create $block [$buffer getMaster] clkbuf_eco_split_$index]
    $copy setOrient R0
    $copy setLocation $cx $cy
    $copy setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block clknet_eco_split_$index]
    $leaf setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
      $leaf setNonDefaultRule [$net getNonDefaultRule]
    }
    foreach held [list $net $parent] {
      $held setDoNotTouch 0
    }
    [$copy findITerm A] connect $parent
    [$copy findITerm Y] connect $leaf
    # Global connection passes over cells held as they are, so the copy
    # takes its supplies here
    [$copy findITerm VDD] connect [$block findNet VDD]
    [$copy findITerm VSS] connect [$block findNet VSS]
    foreach entry $moved {
      set iterm [lindex $entry 1]
      set inst [$iterm getInst]
      set dont_touch [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $leaf
      $inst setDoNotTouch $dont_touch
    }
    foreach held [list $net $parent $leaf] {
      $held setDoNotTouch 1
    }
    $copy setDoNotTouch 1
    lappend changed [$net getName] [$parent getName]
    lappend added [$leaf getName]
    set dbu [$block getDbUnitsPerMicron]
    puts [format "clock eco: leaf %s split, %d of %d sinks to %s at (%.1f, %.1f) um" $name [llength $moved] \
      [llength $sinks] [$copy getName] [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
  }
  return [list [lsort -unique $changed] $added]
}

# Copy a SPEF without the given nets, so that they fall back to placement
# estimates while every other net keeps its extracted values
proc spef_without {source target names} {
  set drop [dict create]
  foreach name $names {
    dict set drop [string map {\\ {}} $name] 1
  }
  set in [open $source r]
  set out [open $target w]
  set ids [dict create]
  set section ""
  set skipping 0
  set dropped 0
  while {[gets $in line] >= 0} {
    if {[string match {\*NAME_MAP*} $line]} {
      set section map
    } elseif {[string match {\*D_NET *} $line]} {
      set section nets
      set skipping [dict exists $ids [lindex $line 1]]
      incr dropped $skipping
    } elseif {$section eq "map" && [regexp {^(\*[0-9]+) (.*)$} $line -> id name]} {
      if {[dict exists $drop [string map {\\ {}} $name]]} {
        dict set ids $id 1
      }
    }
    if {!$skipping} {
      puts $out $line
    }
    if {$skipping && [string match {\*END*} $line]} {
      set skipping 0
    }
  }
  close $in
  close $out
  if {$dropped != [llength $names]} {
    error "clock eco: $dropped of [llength $names] nets found in $source"
  }
}

# Take the delay cells off setup-failing paths where hold no longer needs
# them. The routing stage put them in for the clock as it was; once the
# port registers' clock is brought to the mean, the quad inputs of lanes 4
# and 5 keep chains sized for a clock 50 to 90 ps later. A cell goes where
# the path's worst hold slack through it, at FF and SS, stays above margin
# ps after taking off its delay at SS, the larger. Returns the nets that
# gain the removed cells' loads and those removed with the cells.
proc remove_spare_hold_cells {setup_margin hold_margin} {
  set block [ord::get_db_block]
  set removed 0
  set gained [dict create]
  set ends {}
  foreach end [find_timing_paths -path_delay max -corner SS -group_path_count 100000 \
                 -endpoint_path_count 1 -slack_max $setup_margin] {
    lappend ends [$end pin]
  }
  foreach end_pin $ends {
    while 1 {
      set path [lindex [find_timing_paths -to $end_pin -path_delay max -corner SS -group_path_count 1] 0]
      if {$path eq "" || [$path slack] * 1e12 >= $setup_margin} {
        break
      }
      set taken 0
      foreach pin [[$path path] pins] {
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq "" || ![string match HB* [get_property $cell ref_name]]} {
          continue
        }
        set inst [sta::sta_to_db_inst $cell]
        set input [$inst findITerm A]
        set output [$inst findITerm Y]
        set in_net [$input getNet]
        set out_net [$output getNet]
        if {[$inst isDoNotTouch] || $in_net eq "NULL" || $out_net eq "NULL" || [llength [$out_net getBTerms]] ||
            [$in_net isDoNotTouch] || [$out_net isDoNotTouch]} {
          continue
        }
        set a_pin [get_pins -of_objects $cell -filter "direction == input"]
        set delay [expr {[get_property $pin arrival_max_rise] - [get_property $a_pin arrival_max_rise]}]
        set hold [hold_slack_through $pin]
        if {$hold - $delay <= $hold_margin} {
          continue
        }
        foreach iterm [$out_net getITerms] {
          if {$iterm eq $output} {
            continue
          }
          set load [$iterm getInst]
          set dont_touch [$load isDoNotTouch]
          $load setDoNotTouch 0
          $iterm disconnect
          $iterm connect $in_net
          $load setDoNotTouch $dont_touch
        }
        $input disconnect
        $output disconnect
        dict set gained [$out_net getName] 1
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out_net
        dict set gained [$in_net getName] 1
        incr removed
        set taken 1
        break
      }
      if {!$taken} {
        break
      }
    }
  }
  puts "clock eco: $removed delay cells taken off [llength $ends] setup endpoints under the margin"
  return [dict keys $gained]
}

# Setup where sizing left a miss, by a faster flavour on the launch
# register's clock path: its leaf buffer first, then up to two cells above.
# A swap stays only where the endpoint gains, hold from and setup into
# every register below stay above their floors, and the port registers
# below stay within target ps of the port registers' mean. Returns the
# swapped cells with their masters before.
proc skew_launch_for_setup {target hold_floor setup_floor} {
  set db [ord::get_db]
  set ports [dict create]
  foreach pin [port_register_clock_pins] {
    dict set ports [get_full_name $pin] $pin
  }
  set swapped {}
  set ends {}
  foreach end [find_timing_paths -path_delay max -corner SS -group_path_count 1000 \
                 -endpoint_path_count 1 -slack_max 0] {
    lappend ends [$end pin]
  }
  foreach end_pin $ends {
    set path [lindex [find_timing_paths -to $end_pin -path_delay max -corner SS -group_path_count 1] 0]
    if {$path eq "" || [$path slack] >= 0} {
      continue
    }
    # The launch register's clock pin, where the path starts at a flop
    set clock_pin ""
    foreach pin [[$path path] pins] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne "" && [get_property $pin lib_pin_name] eq "CLK" &&
          [regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
        set clock_pin $pin
        break
      }
    }
    if {$clock_pin eq ""} {
      continue
    }
    foreach cell [lrange [clock_path_cells $clock_pin] 0 2] {
      set inst [sta::sta_to_db_inst $cell]
      set master [[$inst getMaster] getName]
      set faster [faster_flavour $master]
      if {$faster eq "" || [$db findMaster $faster] eq "NULL" || [$inst getMaster] eq "NULL"} {
        continue
      }
      # The registers below the cell
      set below {}
      set front [list $cell]
      while {[llength $front]} {
        set next {}
        foreach c $front {
          foreach out [get_pins -of_objects $c -filter "direction == output"] {
            foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $out] -filter "direction == input"] {
              set lc [get_cells -of_objects $load]
              if {[regexp {^(BUF|ICG)} [get_property $lc ref_name]]} {
                lappend next $lc
              } else {
                lappend below $load
              }
            }
          }
        }
        set front $next
      }
      if {[llength $below] > 64} {
        break
      }
      set before [expr {[$path slack] * 1e12}]
      set dont_touch [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      replace_cell [$inst getName] $faster
      set ok 1
      set after [setup_slack_to $end_pin]
      if {$after <= $before} {
        set ok 0
      }
      set arrivals {}
      foreach pin [dict values $ports] {
        lappend arrivals [clock_arrival $pin]
      }
      set mean [mean_of $arrivals]
      foreach pin $below {
        if {!$ok} {
          break
        }
        if {[dict exists $ports [get_full_name $pin]] && abs([clock_arrival $pin] - $mean) > $target} {
          set ok 0
        }
        set reg [get_cells -of_objects $pin]
        foreach q [get_pins -of_objects $reg -filter "direction == output"] {
          if {[hold_slack_through $q] < $hold_floor} {
            set ok 0
          }
        }
        foreach d [get_pins -of_objects $reg -filter "direction == input"] {
          if {[get_property $d is_clock] || [get_property $d lib_pin_name] ni {D}} {
            continue
          }
          if {[setup_slack_to $d] < $setup_floor} {
            set ok 0
          }
        }
      }
      if {!$ok} {
        replace_cell [$inst getName] $master
        $inst setDoNotTouch $dont_touch
        continue
      }
      $inst setDoNotTouch $dont_touch
      lappend swapped $inst $master
      puts [format "clock eco: %s %s to %s for %s, from %.1f to %.1f ps" [$inst getName] $master $faster \
        [get_full_name $end_pin] $before $after]
      if {$after >= 0} {
        break
      }
      set path [lindex [find_timing_paths -to $end_pin -path_delay max -corner SS -group_path_count 1] 0]
    }
  }
  puts "clock eco: [expr {[llength $swapped] / 2}] clock cells swapped for setup at [llength $ends] endpoints"
  return $swapped
}
