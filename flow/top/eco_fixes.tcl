# Top ECO timing fixes and reports

# Print worst and total slack of setup at SS and hold at both corners
proc report_slack {label} {
  foreach {delay corner} {max SS min FF min SS} {
    set worst ""
    foreach end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
      if {$worst eq "" || [$end slack] < $worst} {
        set worst [$end slack]
      }
    }
    set count 0
    set total 0.0
    foreach end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
                   -endpoint_path_count 1 -slack_max 0] {
      incr count
      set total [expr {$total + [$end slack]}]
    }
    set check [dict get {max setup min hold} $delay]
    puts [format "eco: %s, %s at %s: worst %.1f ps, total %.1f ps, %d endpoints failing" \
      $label $check $corner [expr {$worst * 1e12}] [expr {$total * 1e12}] $count]
  }
}

# Write the slew, capacitance and fanout violators, and count them
proc report_electrical {label file} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set handle [open $file]
  set count [regexp -all -line {\(VIOLATED\)$} [read $handle]]
  close $handle
  puts "eco: $label, $count pins over the slew, capacitance or fanout limit"
  return $count
}

# Worst slack in ps of one check at one corner
proc worst_slack {delay corner} {
  set worst 1e6
  foreach end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
    set worst [expr {min($worst, [$end slack] * 1e12)}]
  }
  return $worst
}

# Larger drive strengths of a kit cell in its own flavour that the flow may
# use and that keep its pin names, smallest first. Only a size that a placed
# cell already has in some flavour is offered, since a cell whose layout no
# routed cell shares has no pin access to copy, and the router's own pin
# access ends in a corrupted heap on the top's held wiring.
proc larger_sizes {master} {
  if {![regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} [$master getName] -> function flavour]} {
    return {}
  }
  if {![info exists ::layouts_in_use]} {
    set ::layouts_in_use [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      dict set ::layouts_in_use [regsub {_(R|L|SL)$} [[$inst getMaster] getName] {}] 1
    }
  }
  set pins {}
  foreach mterm [$master getMTerms] {
    lappend pins [$mterm getName]
  }
  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {![regexp "^${function}x\[0-9p\]+f?_ASAP7_75t_${flavour}\$" $name] ||
          [$candidate getWidth] <= [$master getWidth]} {
        continue
      }
      set usable [dict exists $::layouts_in_use [regsub {_(R|L|SL)$} $name {}]]
      foreach pattern $::synth_dont_use {
        if {[string match $pattern $name]} {
          set usable 0
        }
      }
      set candidate_pins {}
      foreach mterm [$candidate getMTerms] {
        lappend candidate_pins [$mterm getName]
      }
      if {$usable && [lsort $candidate_pins] eq [lsort $pins]} {
        lappend sizes [list [$candidate getWidth] $name]
      }
    }
  }
  set names {}
  foreach size [lsort -integer -index 0 $sizes] {
    lappend names [lindex $size 1]
  }
  return $names
}

# Worst setup slack in ps at SS through the drivers of a cell's inputs,
# which a larger cell loads more
proc input_driver_slack {cell} {
  set worst 1e6
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $input]
    if {$net eq ""} {
      continue
    }
    set drivers [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
      [get_ports -quiet -of_objects $net -filter "direction == input"]]
    foreach driver $drivers {
      foreach end [find_timing_paths -through $driver -path_delay max -corner SS -group_path_count 1] {
        set worst [expr {min($worst, [$end slack] * 1e12)}]
      }
    }
  }
  return $worst
}

# Size up the cells of each setup path under the margin (ps) at SS, until it
# reaches it. Paths with a few ps to spare are taken too: the stage's own
# extraction read release-5's worst setup path 3.2 ps better than sign-off
# did, which left it 0.7 ps short. repair_timing stops with a segmentation
# fault when it resizes a cell of the routed top (see eco.tcl), so the sizes
# are tried here with replace_cell, one cell at a time. A size is kept only
# if the endpoint gains, no path through the cell's input drivers falls
# under the margin that it met before, and hold through the cell stays above
# the floor (ps) at FF and SS. Flops, clock gates and held cells keep their
# size. The resized cells are legalized and their nets routed again.
proc size_up_for_setup {margin passes hold_floor} {
  set block [ord::get_db_block]
  set sized {}
  set refused 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set ends {}
    foreach end [find_timing_paths -path_delay max -corner SS -group_path_count 100000 \
                   -endpoint_path_count 1 -slack_max $margin] {
      lappend ends [$end pin]
    }
    puts "sizing: pass $pass, [llength $ends] setup endpoints under the margin"
    if {![llength $ends]} {
      break
    }
    set pass_sized 0
    foreach end_pin $ends {
      set current [lindex [find_timing_paths -to $end_pin -path_delay max -corner SS -group_path_count 1] 0]
      set end_name [get_full_name $end_pin]
      foreach pin [[$current path] pins] {
        set slack [setup_slack_to $end_pin]
        if {$slack >= $margin} {
          break
        }
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} {
          continue
        }
        set inst [sta::sta_to_db_inst $cell]
        set master [[$inst getMaster] getName]
        if {[$inst isDoNotTouch] || [string match DFF* $master] || [string match SDF* $master] ||
            [string match ICG* $master]} {
          continue
        }
        set side_before [input_driver_slack $cell]
        set hold_before [hold_slack_through $pin]
        set best ""
        set best_slack $slack
        foreach size [larger_sizes [$inst getMaster]] {
          replace_cell [$inst getName] $size
          set trial [setup_slack_to $end_pin]
          set side [input_driver_slack $cell]
          set hold [hold_slack_through $pin]
          replace_cell [$inst getName] $master
          if {$side < $margin && $side < $side_before} {
            incr refused
            continue
          }
          if {$hold < $hold_floor && $hold < $hold_before} {
            incr refused
            continue
          }
          if {$trial > $best_slack + 0.5} {
            set best $size
            set best_slack $trial
          }
        }
        if {$best eq ""} {
          continue
        }
        replace_cell [$inst getName] $best
        puts [format "sizing: %s %s to %s, %s from %.1f to %.1f ps" [$inst getName] $master $best \
          $end_name $slack $best_slack]
        lappend sized [$inst getName]
        incr pass_sized
      }
    }
    puts "sizing: pass $pass, $pass_sized cells sized up"
    if {!$pass_sized} {
      break
    }
  }
  puts "sizing: [llength [lsort -unique $sized]] cells sized up, $refused sizes refused for hold or other paths"
  return [lsort -unique $sized]
}
