# Clock arrival balancing after the tree

# The tree builder balances the gated subtrees and the tile pins only
# coarsely. After it, the flops of the core clock spread over 140 ps between
# the 5th and 95th percentile at SS, some subtrees arrive 400 ps early, and
# its delay buffers below a clock gate leave the gate 300 ps ahead of its
# flops, which no enable from a port can meet. The delay buffers are taken
# out here, and delay is put back as high in the tree as every sink below
# allows. A sink group is the set of sinks of one clock buffer, clock gate or
# SRAM buffer. A tile counts at its pin's arrival plus its own insertion
# delay and an allowance for routing, and an SRAM 60 ps ahead of the flops,
# since its write inputs need 50 ps of hold.

set balance_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set balance_stage_ps 22.0
# Reach of a late branch's new feed, and the wire delay counted for it at SS
# (half the M5 wire's resistance times its capacitance per um squared). A
# feed longer than the repeat length gets a buffer at its middle, which
# keeps the far wire off the earlier net.
set advance_reach_um 250.0
set repeat_length_um 60.0
set repeater_ps 35.0
set wire_ps_per_um2 0.0017
set repeater_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
set repeater_count 0
set sram_lead_ps 60.0

set tile_insertion_ps [tile_insertion [lindex $macro_libs 0]]

# Count each tile 45 ps later than its estimate. On top-route-10 the
# register tree routed 39.4 ps faster than its placement estimate (mean at
# SS, 662.1 to 622.7 ps) while the trunk routed 3.7 ps slower. With the
# tiles 44 ps late already on the estimates, their port registers trailed
# the top's by 108.6 ps in flat timing.
set tile_route_allowance_ps 45.0

proc is_clock_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match ICG* $master]}]
}

proc clock_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

proc clock_output {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm GCLK]
  }
  return [$inst findITerm Y]
}

# Bypass the tree builder's delay buffers
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match delaybuf_* [$inst getName]]} {
    continue
  }
  set upstream [[$inst findITerm A] getNet]
  set downstream [[$inst findITerm Y] getNet]
  foreach iterm [$downstream getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $upstream
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $downstream
  incr removed
}
puts "balance: $removed delay buffers of the tree builder taken out"

# Feed the tile clock gates from a trunk of their own along the spine. The
# builder hung them deep in its tree, 150 to 200 ps late, and feeding them
# from earlier nets hung wires of up to 280 um on the tree's upper nets
# (top-cts-15 and a trial of this stage). The trunk halves the gates by
# their place along the spine at every level, with a buffer at the middle of
# each half, so that the columns' north and south tile gates share the last
# buffer. The balancing below delays the trunk at its root, which all tiles
# share.
set trunk_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]

# Repeat each trunk branch longer than a segment along its line. The root
# net's branches of 148 um each routed at 120 ps against 39 ps estimated on
# top-route-11's global routes, with a 293 ps edge at the east half's buffer,
# and the east tiles were clocked 38 ps after the west ones.
set trunk_segment_um 75.0
proc trunk_feed {input from_x from_y to_x to_y} {
  set block [ord::get_db_block]
  set length [ord::dbu_to_microns [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]]
  set repeaters [expr {int(ceil($length / $::trunk_segment_um)) - 1}]
  for {set index 1} {$index <= $repeaters} {incr index} {
    set number [incr ::trunk_repeat_count]
    set repeater [odb::dbInst_create $block $::trunk_buffer clkbuf_trunk_repeat_$number]
    set net [odb::dbNet_create $block clknet_trunk_repeat_$number]
    $net setSigType CLOCK
    [$repeater findITerm A] connect $input
    [$repeater findITerm Y] connect $net
    set fraction [expr {double($index) / ($repeaters + 1)}]
    $repeater setLocation [expr {round($from_x + $fraction * ($to_x - $from_x))}] \
      [expr {round($from_y + $fraction * ($to_y - $from_y))}]
    $repeater setPlacementStatus PLACED
    set input $net
  }
  return $input
}

proc build_trunk {gates input from_x from_y} {
  set block [ord::get_db_block]
  set sum_x 0
  set sum_y 0
  foreach gate $gates {
    lassign [$gate getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $gates]}]
  set y [expr {$sum_y / [llength $gates]}]
  set input [trunk_feed $input $from_x $from_y $x $y]
  set name clkbuf_trunk_[incr ::trunk_count]
  set buffer [odb::dbInst_create $block $::trunk_buffer $name]
  set net [odb::dbNet_create $block clknet_trunk_$::trunk_count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {[llength $gates] <= 2} {
    foreach gate $gates {
      lassign [$gate getLocation] gate_x gate_y
      [$gate findITerm CLK] connect [trunk_feed $net $x $y $gate_x $gate_y]
    }
  } else {
    set half [expr {[llength $gates] / 2}]
    build_trunk [lrange $gates 0 [expr {$half - 1}]] $net $x $y
    build_trunk [lrange $gates $half end] $net $x $y
  }
}
set tile_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {*u_tile_icg*} [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    lappend tile_gates [list [lindex [$inst getLocation] 0] $inst]
  }
}
if {[llength $tile_gates] != 8} {
  error "balance: [llength $tile_gates] tile clock gates found, 8 expected"
}
set tile_gates [lmap pair [lsort -integer -index 0 $tile_gates] {lindex $pair 1}]
set trunk_count 0
set trunk_repeat_count 0
set clock_port [[ord::get_db_block] findBTerm clk_core]
set port_box [$clock_port getBBox]
build_trunk $tile_gates [$clock_port getNet] [expr {([$port_box xMin] + [$port_box xMax]) / 2}] \
  [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
puts "balance: $trunk_count trunk buffers and $trunk_repeat_count repeaters feed the [llength $tile_gates] tile clock gates"

# Give each tile clock gate the strongest drive of its kind. The smallest
# gate took 74 ps with a 130 ps edge into the tile's 8 fF clock pin at SS,
# and the tile's first buffer then took 67 ps where its view counts 35 with
# a sharp edge (flat timing of top-route-10). Every size has the same clock
# pin load. The wider gate is legalized beside its pin with the balancing
# buffers, since the floorplan fixed the smallest one there.
set tile_gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_R]
foreach gate $tile_gates {
  $gate swapMaster $tile_gate_master
  $gate setPlacementStatus PLACED
}
puts "balance: [llength $tile_gates] tile clock gates sized to [$tile_gate_master getName]"

# Walk the tree from the clock port. Each clock cell is a node; its sinks
# form its group, with the arrival that counts for each.
proc walk {net parent} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[is_clock_cell $inst] && $iterm eq [clock_input $inst]} {
      dict set ::tree_parent $name $parent
      dict lappend ::tree_children $parent $name
      walk [[clock_output $inst] getNet] $name
      continue
    }
    set pin [get_pins [string map {\\ {}} $name]/[[$iterm getMTerm] getName]]
    set master [[$inst getMaster] getName]
    if {$master eq "fbc_tile"} {
      set arrival [expr {[get_property $pin arrival_max_rise] + $::tile_insertion_ps + $::tile_route_allowance_ps}]
    } elseif {[[$inst getMaster] isBlock]} {
      set arrival [expr {[get_property $pin arrival_max_rise] + $::sram_lead_ps}]
    } elseif {[[$inst getMaster] isSequential]} {
      set arrival [get_property $pin arrival_max_rise]
    } else {
      continue
    }
    dict lappend ::tree_sinks $parent $arrival
  }
}

proc measure {} {
  set ::tree_parent [dict create]
  set ::tree_children [dict create]
  set ::tree_sinks [dict create]
  estimate_parasitics -placement
  walk [[[ord::get_db_block] findBTerm clk_core] getNet] ""
  set means [dict create]
  dict for {driver arrivals} $::tree_sinks {
    set sum 0.0
    foreach value $arrivals {
      set sum [expr {$sum + $value}]
    }
    dict set means $driver [expr {$sum / [llength $arrivals]}]
  }
  return $means
}

# Arrival at the output of a net's driver
proc driver_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0.0
  }
  set inst [$driver getInst]
  set pin [get_pins [string map {\\ {}} [$inst getName]]/[[$driver getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

# Aim every group at the 90th percentile of the groups, or at the latest
# tile where that is later, since the trunk that feeds the tiles can only be
# delayed
proc balance_target {means} {
  set sorted [lsort -real [dict values $means]]
  set target [lindex $sorted [expr {int(0.9 * [llength $sorted])}]]
  dict for {driver mean} $means {
    if {[string match {*u_tile_icg*} $driver] && $mean > $target} {
      set target $mean
    }
  }
  return $target
}

# Feed each late group from earlier in the tree. The top node of its branch
# below the ungated tree (a clock gate or a leaf buffer) takes its clock from
# the nearest ungated buffer whose output is early enough.
proc advance_late_groups {} {
  set block [ord::get_db_block]
  set means [measure]
  set target [balance_target $means]

  # ungated buffers, with their output arrival and place
  set sources {}
  foreach node [dict keys $::tree_parent] {
    set inst [$block findInst $node]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match clkbuf_trunk_* $node]} {
      continue
    }
    set ungated 1
    for {set up [dict get $::tree_parent $node]} {$up ne ""} {set up [dict get $::tree_parent $up]} {
      if {[string match ICG* [[[$block findInst $up] getMaster] getName]]} {
        set ungated 0
        break
      }
    }
    if {$ungated} {
      lassign [$inst getLocation] x y
      lappend sources [list [[clock_output $inst] getNet] [driver_arrival [[clock_output $inst] getNet]] $x $y]
    }
  }

  # Take the worst group below each node once, and feed the node from the
  # nearest net that is early enough with the wire to it counted
  set node_excess [dict create]
  dict for {driver mean} $means {
    set excess [expr {$mean - $target}]
    if {$excess < $::balance_stage_ps} {
      continue
    }

    # Feed the nearest clock gate above the group, or the group's own
    # buffer where no gate lies above it. A buffer below a gate fed from the
    # ungated tree bypassed the gate, and its flops then loaded in every
    # cycle (sign-off's comparison of run top-route-3).
    set node $driver
    for {set up $driver} {$up ne ""} {set up [dict get $::tree_parent $up]} {
      if {[string match ICG* [[[$block findInst $up] getMaster] getName]]} {
        set node $up
        break
      }
    }
    if {[string match clkbuf_trunk_* $node] || [string match {*u_tile_icg*} $node]} {
      continue
    }
    if {![dict exists $node_excess $node] || [dict get $node_excess $node] < $excess} {
      dict set node_excess $node $excess
    }
  }
  set moved 0
  dict for {node excess} $node_excess {
    set inst [$block findInst $node]
    set input [clock_input $inst]
    set wanted [expr {[driver_arrival [$input getNet]] - $excess}]
    lassign [$inst getLocation] x y
    set best ""
    foreach source $sources {
      lassign $source net arrival source_x source_y
      set distance [expr {abs($source_x - $x) + abs($source_y - $y)}]
      set length [ord::dbu_to_microns $distance]
      if {$length > $::advance_reach_um || $net eq [$input getNet]} {
        continue
      }
      set repeated [expr {$length > $::repeat_length_um}]
      if {$repeated} {
        set delay [expr {$::repeater_ps + 2 * $::wire_ps_per_um2 * ($length / 2) * ($length / 2)}]
      } else {
        set delay [expr {$::wire_ps_per_um2 * $length * $length}]
      }
      if {$arrival + $delay > $wanted} {
        continue
      }
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
        set best_repeated $repeated
        set best_x $source_x
        set best_y $source_y
      }
    }
    if {$best eq ""} {
      puts [format "balance: %s %.1f ps late, no earlier net within %.0f um" $node $excess $::advance_reach_um]
      continue
    }
    set feed $best
    if {$best_repeated} {
      set number [incr ::repeater_count]
      set repeater [odb::dbInst_create $block $::repeater_buffer clkbuf_repeat_$number]
      set feed [odb::dbNet_create $block clknet_repeat_$number]
      $feed setSigType CLOCK
      [$repeater findITerm A] connect $best
      [$repeater findITerm Y] connect $feed
      $repeater setLocation [expr {($best_x + $x) / 2}] [expr {($best_y + $y) / 2}]
      $repeater setPlacementStatus PLACED
    }
    $input connect $feed
    incr moved
    puts [format "balance: %s %.1f ps late, fed from %s, %.1f um away%s" $node $excess [$best getName] \
      [ord::dbu_to_microns $best_distance] [expr {$best_repeated ? " through a repeater" : ""}]]
  }
  puts "balance: $moved late branches fed from earlier nets"
}
# Record the clock gates above every sink, to compare after balancing
proc sink_gates {} {
  set block [ord::get_db_block]
  set gates [dict create]
  dict for {node parent} $::tree_parent {
    set inst [$block findInst $node]
    foreach iterm [[[clock_output $inst] getNet] getITerms] {
      if {![$iterm isInputSignal] || [is_clock_cell [$iterm getInst]]} {
        continue
      }
      set above {}
      for {set up $node} {$up ne ""} {set up [dict get $::tree_parent $up]} {
        if {[string match ICG* [[[$block findInst $up] getMaster] getName]]} {
          lappend above $up
        }
      }
      dict set gates "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $above
    }
  }
  return $gates
}
measure
set gates_before [sink_gates]

advance_late_groups

# Put a chain of buffers ahead of a clock cell's input
proc delay_cell {name count} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [clock_input $inst]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set number [incr ::balance_count]
    set buffer [odb::dbInst_create $block $::balance_buffer clkbuf_balance_$number]
    set net [odb::dbNet_create $block clknet_balance_$number]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$input getNet]
    [$buffer findITerm Y] connect $net
    $input connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set input [$buffer findITerm A]
  }
}

# The room of a node is the least room of any group below it
proc room_below {node} {
  set room ""
  if {[dict exists $::group_room $node]} {
    set room [dict get $::group_room $node]
  }
  if {[dict exists $::tree_children $node]} {
    foreach child [dict get $::tree_children $node] {
      set below [room_below $child]
      if {$below ne "" && ($room eq "" || $below < $room)} {
        set room $below
      }
    }
  }
  dict set ::node_room $node $room
  return $room
}

# Delay each node by the room that its parent did not already take
proc place_delay {node taken} {
  set room [dict get $::node_room $node]
  if {$room eq ""} {
    return
  }
  set count [expr {int(($room - $taken) / $::balance_stage_ps)}]
  if {$count > 0 && $node ne ""} {
    delay_cell $node $count
    set taken [expr {$taken + $count * $::balance_stage_ps}]
    incr ::balance_added $count
  }
  if {[dict exists $::tree_children $node]} {
    foreach child [dict get $::tree_children $node] {
      place_delay $child $taken
    }
  }
}

# Delay towards the target, measuring again after each pass
set balance_count 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set means [measure]
  set sorted [lsort -real [dict values $means]]
  set target [balance_target $means]
  set group_room [dict create]
  dict for {driver mean} $means {
    dict set group_room $driver [expr {$target - $mean}]
  }
  set node_room [dict create]
  room_below ""
  set balance_added 0
  place_delay "" 0.0
  puts [format "balance: pass %d, %d groups from %.1f to %.1f ps, target %.1f ps, %d buffers added" \
    $pass [dict size $means] [lindex $sorted 0] [lindex $sorted end] $target $balance_added]
  if {$balance_added == 0} {
    break
  }
  detailed_placement
}
set means [measure]
set sorted [lsort -real [dict values $means]]
puts [format "balance: after, %d groups from %.1f to %.1f ps, %d buffers in all" \
  [llength $sorted] [lindex $sorted 0] [lindex $sorted end] $balance_count]

# List the latest groups with the nodes above them
set latest {}
dict for {driver mean} $means {
  lappend latest [list $mean $driver]
}
foreach pair [lrange [lsort -real -decreasing -index 0 $latest] 0 9] {
  lassign $pair mean driver
  set chain {}
  for {set up $driver} {$up ne ""} {set up [dict get $::tree_parent $up]} {
    lappend chain $up
  }
  puts [format "balance: late group %.1f ps, %d sinks, below %s" $mean \
    [llength [dict get $::tree_sinks $driver]] [join [lrange $chain 0 5] " < "]]
}

# Stop if balancing moved any sink to or from a clock gate
set gates_after [sink_gates]
set changed 0
dict for {sink above} $gates_before {
  set now none
  if {[dict exists $gates_after $sink]} {
    set now [dict get $gates_after $sink]
  }
  if {$now ne $above} {
    if {$changed < 5} {
      puts "balance: $sink was behind \[$above\], now behind \[$now\]"
    }
    incr changed
  }
}
if {$changed || [dict size $gates_after] != [dict size $gates_before]} {
  error "balance: $changed of [dict size $gates_before] clock sinks changed their clock gates"
}
puts "balance: all [dict size $gates_after] clock sinks keep their clock gates"
