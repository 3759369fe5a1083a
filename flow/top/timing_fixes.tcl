# Top timing fixes shared by the routing and ECO stages: threshold
# flavour swaps for setup, which keep every wire, and delay cells ahead of
# the flops that hold repair declines

# The next faster flavour of a kit cell, or nothing from the fastest
proc faster_flavour {master} {
  if {[regexp {^(.*)_R$} $master -> base]} {
    return ${base}_L
  }
  if {[regexp {^(.*)_L$} $master -> base]} {
    return ${base}_SL
  }
  return ""
}

# Worst hold slack in ps through a pin, at FF and SS (the constraints count
# time in ps, and a path end gives seconds)
proc hold_slack_through {pin} {
  set worst 1e6
  foreach corner {FF SS} {
    foreach end [find_timing_paths -through $pin -path_delay min -corner $corner -group_path_count 1] {
      set worst [expr {min($worst, [$end slack] * 1e12)}]
    }
  }
  return $worst
}

# Swap the cells of each setup path under the margin (ps) at SS to the next
# faster flavour. The flavours of a cell share one layout, so no wire
# changes. A swap that brings hold through the cell under the floor (ps)
# is taken back. Flops, clock gates and held cells are left alone.
proc swap_flavours_for_setup {margin passes hold_floor} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  set refused 0
  set tried [dict create]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    # Take the pins out first: a path end lives only until the next search
    set ends {}
    foreach end [find_timing_paths -path_delay max -corner SS -group_path_count 100000 \
                   -endpoint_path_count 1 -slack_max $margin] {
      lappend ends [$end pin]
    }
    puts "flavour: pass $pass, [llength $ends] setup endpoints under the margin"
    if {![llength $ends]} {
      break
    }
    set pass_swaps 0
    foreach end_pin $ends {
      set current [lindex [find_timing_paths -to $end_pin -path_delay max -corner SS -group_path_count 1] 0]
      if {$current eq "" || [$current slack] * 1e12 >= $margin} {
        continue
      }
      set path_pins [[$current path] pins]
      foreach pin $path_pins {
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} {
          continue
        }
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || [$inst isDoNotTouch] || [dict exists $tried [$inst getName]]} {
          continue
        }
        set master [[$inst getMaster] getName]
        if {[string match DFF* $master] || [string match SDF* $master] || [string match ICG* $master]} {
          continue
        }
        set faster [faster_flavour $master]
        if {$faster eq "" || [$db findMaster $faster] eq "NULL"} {
          continue
        }
        set hold_before [hold_slack_through $pin]
        replace_cell [$inst getName] $faster
        set hold_after [hold_slack_through $pin]
        if {$hold_after < $hold_floor && $hold_after < $hold_before} {
          replace_cell [$inst getName] $master
          dict set tried [$inst getName] 1
          incr refused
          continue
        }
        incr swapped
        incr pass_swaps
      }
    }
    puts "flavour: pass $pass, $pass_swaps cells swapped"
    if {!$pass_swaps} {
      break
    }
  }
  puts "flavour: $swapped cells swapped to a faster flavour, $refused taken back for hold"
  return $swapped
}

# Worst setup slack in ps at SS into a pin
proc setup_slack_to {pin} {
  set ends [find_timing_paths -to $pin -path_delay max -corner SS -group_path_count 1]
  if {![llength $ends]} {
    return 1e6
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

# Put a delay cell ahead of each flop input under the hold margin (ps) at FF
# or SS. Hold repair declines lane 7's quad input paths (port, input
# buffer, flop), whose flops are clocked late at FF. The largest delay cell
# that keeps the setup margin at SS is kept; where none does, the cell is
# taken out again. Returns the pins that got a delay cell, and stops if one
# of them then fails setup.
proc insert_delay_cells {label hold_margin setup_margin} {
  set delay_cells {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R}
  set delay_count 0
  set delayed_pins {}
  set withdrawn {}
  for {set pass 1} {$pass <= 3} {incr pass} {
    set short {}
    foreach corner {FF SS} {
      foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                     -endpoint_path_count 1 -slack_max $hold_margin] {
        set pin [$end pin]
        if {$pin ni $short && $pin ni $withdrawn && [get_cells -quiet -of_objects $pin] ne ""} {
          lappend short $pin
        }
      }
    }
    puts "$label: delay pass $pass, [llength $short] flop inputs under the hold margin"
    if {![llength $short]} {
      break
    }
    foreach pin $short {
      set load [sta::sta_to_db_pin $pin]
      set source_net [$load getNet]
      if {[$source_net isDoNotTouch]} {
        puts "$label: [get_full_name $pin] is on a net held as it is"
        lappend withdrawn $pin
        continue
      }
      set box [$load getBBox]
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $pin -location [list $x $y] \
        -buffer_name ${label}_delay -net_name ${label}_delay_net
      set cell [[[$load getNet] getFirstOutput] getInst]
      foreach master $delay_cells {
        replace_cell [$cell getName] $master
        if {[setup_slack_to $pin] >= $setup_margin} {
          break
        }
      }
      if {[setup_slack_to $pin] < $setup_margin} {
        set delay_net [$load getNet]
        $load disconnect
        $load connect $source_net
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $delay_net
        lappend withdrawn $pin
        puts "$label: no delay cell fits the setup margin at [get_full_name $pin]"
        continue
      }
      incr delay_count
      lappend delayed_pins $pin
    }
  }
  puts "$label: $delay_count delay cells inserted, [llength $withdrawn] inputs left without one"
  foreach pin [lsort -unique $delayed_pins] {
    set slack [setup_slack_to $pin]
    if {$slack < 0} {
      error [format "$label: setup at SS fails by %.1f ps at [get_full_name $pin] after its delay cells" $slack]
    }
  }
  return $delayed_pins
}

# Spread new hold buffers evenly between their driver and their loads.
# Moved beside their loads, a chain left a quad input port driving 27.6 fF
# of wire to its first delay cell with a 250 ps edge, and setup at lanes 4
# and 5's quad inputs missed by 144 ps on top-route-11's routes. Each pass
# puts a buffer halfway between its driver and its loads, so that a chain
# settles at even steps along the way.
proc spread_hold_buffers {before} {
  set block [ord::get_db_block]
  set known [dict create]
  foreach name $before {
    dict set known $name 1
  }
  set buffers {}
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]] && ![dict exists $known [$inst getName]]} {
      lappend buffers $inst
    }
  }
  for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $buffers {
      set input [[$inst findITerm A] getNet]
      set driver [$input getFirstOutput]
      if {$driver ne "NULL"} {
        set box [$driver getBBox]
      } elseif {[llength [$input getBTerms]]} {
        set box [[lindex [$input getBTerms] 0] getBBox]
      } else {
        error "hold: [$inst getName] has no driver"
      }
      set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set box [$iterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
      if {$count} {
        $inst setLocation [expr {($driver_x + $sum_x / $count) / 2}] [expr {($driver_y + $sum_y / $count) / 2}]
      }
    }
  }
  puts "hold: [llength $buffers] new hold buffers spread between their drivers and loads"
}
