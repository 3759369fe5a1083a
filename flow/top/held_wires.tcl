# Held wires for ECO routing

# A wire's codes as they are stored, to show that a wire is exactly as it was
proc wire_signature {wire} {
  set codes {}
  set count [$wire length]
  for {set i 0} {$i < $count} {incr i} {
    lappend codes [$wire getOpcode $i] [$wire getData $i]
  }
  return [join $codes ,]
}

# Take over the wires of the given nets from the routed database where the
# repairs dropped them. A copy between two databases keeps the codes as
# they are, which is right because both tops hold the same technology and
# rules, and it copies nothing for a wire with pin references, which the
# router does not write. Each copy is therefore checked against its source.
proc restore_wires {routed_odb names} {
  set block [ord::get_db_block]
  set routed_db [odb::dbDatabase_create]
  odb::read_db $routed_db $routed_odb
  set routed_block [[$routed_db getChip] getBlock]
  set restored 0
  set missing {}
  foreach name $names {
    set source_net [$routed_block findNet $name]
    if {$source_net eq "NULL" || [$source_net getWire] eq "NULL"} {
      lappend missing $name
      continue
    }
    set source [$source_net getWire]
    set wire [odb::dbWire_create [$block findNet $name]]
    $wire append $source
    if {[wire_signature $wire] ne [wire_signature $source]} {
      error "held wires: the copy of $name from $routed_odb differs from its source"
    }
    incr restored
  }
  odb::dbDatabase_destroy $routed_db
  return [list $restored $missing]
}

# Layer, via and rule lookups for the wire codes
proc wire_code_tables {} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set layers [dict create]
  foreach layer [$tech getLayers] {
    dict set layers [$layer getId] $layer
  }
  set tech_vias [dict create]
  foreach via [$tech getVias] {
    dict set tech_vias [$via getId] $via
  }
  set block_vias [dict create]
  foreach via [$block getVias] {
    dict set block_vias [$via getId] $via
  }
  set rule_widths [dict create]
  foreach rule_set [$block getNonDefaultRules] {
    dict for {id layer} $layers {
      if {[$layer getType] ne "ROUTING"} {
        continue
      }
      set rule [$rule_set getLayerRule $layer]
      if {$rule ne "NULL"} {
        dict set rule_widths [$rule getId] [$rule getWidth]
      }
    }
  }
  return [list $layers $tech_vias $block_vias $rule_widths]
}

# Shapes of a wire as {layer x1 y1 x2 y2} for segments and patches and
# {via x y} for vias, read from OpenDB's wire codes (dbWireOpcode.h): the
# low five bits name the operation, and flag 0x80 marks an extension on a
# point, the exit through the top layer on a via and a block rule on a
# rule. A segment's end reaches half its width past the point unless the
# point gives its own extension. The router clears the mask color (codes
# 16 and 17) in every wire, and the kit has no masks. Junctions, shorts,
# virtual wires, colors and any code not listed stop the script.
proc wire_shapes {wire tables} {
  lassign $tables layers tech_vias block_vias rule_widths
  set shapes {}
  set count [$wire length]
  set ext -1
  for {set i 0} {$i < $count} {incr i} {
    set op [$wire getOpcode $i]
    set data [$wire getData $i]
    set code [expr {$op & 0x1f}]
    switch $code {
      0 {
        set layer [dict get $layers $data]
        set width [$layer getWidth]
        set first 1
      }
      3 {
        if {!($op & 0x80)} {
          error "held wires: technology rule $data in [[$wire getNet] getName] is not handled"
        }
        set width [dict get $rule_widths $data]
      }
      4 - 5 - 6 {
        if {$code == 6} {
          if {$op & 0x80} {
            set ext $data
          }
        } elseif {$op & 0x80} {
          set ext [$wire getData [incr i]]
        }
        if {$code == 4} {
          set x $data
        } elseif {$code == 5} {
          set y $data
        }
        if {$first} {
          if {$code == 4} {
            continue
          }
          set first 0
        } else {
          set half [expr {$width / 2}]
          set begin [expr {$point_ext < 0 ? $half : $point_ext}]
          set end [expr {$ext < 0 ? $half : $ext}]
          if {$py == $y && $px != $x} {
            if {$px < $x} {
              lappend shapes [list $layer [expr {$px - $begin}] [expr {$y - $half}] [expr {$x + $end}] [expr {$y + $half}]]
            } else {
              lappend shapes [list $layer [expr {$x - $end}] [expr {$y - $half}] [expr {$px + $begin}] [expr {$y + $half}]]
            }
          } elseif {$px == $x} {
            if {$py <= $y} {
              lappend shapes [list $layer [expr {$x - $half}] [expr {$py - $begin}] [expr {$x + $half}] [expr {$y + $end}]]
            } else {
              lappend shapes [list $layer [expr {$x - $half}] [expr {$y - $end}] [expr {$x + $half}] [expr {$py + $begin}]]
            }
          } else {
            error "held wires: diagonal segment in the wire of [[$wire getNet] getName]"
          }
        }
        set px $x
        set py $y
        set point_ext $ext
        set ext -1
      }
      7 - 8 {
        if {$code == 7} {
          set via [dict get $block_vias $data]
        } else {
          set via [dict get $tech_vias $data]
        }
        lappend shapes [list $via $x $y]
        if {$op & 0x80} {
          set layer [$via getTopLayer]
        } else {
          set layer [$via getBottomLayer]
        }
        set width [$layer getWidth]
        set point_ext -1
      }
      14 {
        set dy1 [$wire getData [incr i]]
        set dx2 [$wire getData [incr i]]
        set dy2 [$wire getData [incr i]]
        lappend shapes [list $layer [expr {$x + $data}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
      }
      9 - 10 - 12 - 15 {
      }
      16 - 17 {
        if {$data} {
          error "held wires: mask color $data in [[$wire getNet] getName] is not handled"
        }
      }
      default {
        error "held wires: wire code $code in [[$wire getNet] getName] is not handled"
      }
    }
  }
  return $shapes
}

# Give a net its wire's shapes as special wiring, which the router keeps as
# they are and routes around. The shapes are COREWIRE, since the router
# extends a plain special segment by half its width at both ends. It reads a
# box's width from its even side, so a box odd in both sides goes in as two
# overlapping boxes.
proc make_wire_special {net tables} {
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape [wire_shapes [$net getWire] $tables] {
    if {[llength $shape] == 3} {
      lassign $shape via x y
      odb::dbSBox_create $swire $via $x $y COREWIRE
      continue
    }
    lassign $shape layer x1 y1 x2 y2
    if {($x2 - $x1) % 2 && ($y2 - $y1) % 2} {
      odb::dbSBox_create $swire $layer $x1 $y1 [expr {$x2 - 1}] $y2 COREWIRE
      odb::dbSBox_create $swire $layer [expr {$x1 + 1}] $y1 $x2 $y2 COREWIRE
    } else {
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE
    }
  }
  $net setSpecial
}

# Take the special wiring off again; the net's own wire was never touched
proc clear_wire_special {net} {
  $net destroySWires
  $net clearSpecial
}

# Nets among the given ones with a shape or a via's lower layer on one of
# the layers over one of the boxes; the boxes are binned on a 1 um grid
proc nets_over_boxes {nets boxes layer_names tables} {
  set bins [dict create]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    for {set bx [expr {$x1 / 1000}]} {$bx <= $x2 / 1000} {incr bx} {
      for {set by [expr {$y1 / 1000}]} {$by <= $y2 / 1000} {incr by} {
        dict lappend bins $bx,$by $box
      }
    }
  }
  set found {}
  foreach net $nets {
    set hit 0
    foreach shape [wire_shapes [$net getWire] $tables] {
      if {[llength $shape] == 3} {
        lassign $shape via x y
        if {[[$via getBottomLayer] getName] ni $layer_names} {
          continue
        }
        set x1 $x
        set y1 $y
        set x2 $x
        set y2 $y
      } else {
        lassign $shape layer x1 y1 x2 y2
        if {[$layer getName] ni $layer_names} {
          continue
        }
      }
      for {set bx [expr {$x1 / 1000}]} {!$hit && $bx <= $x2 / 1000} {incr bx} {
        for {set by [expr {$y1 / 1000}]} {!$hit && $by <= $y2 / 1000} {incr by} {
          if {![dict exists $bins $bx,$by]} {
            continue
          }
          foreach box [dict get $bins $bx,$by] {
            lassign $box box_x1 box_y1 box_x2 box_y2
            if {$x1 <= $box_x2 && $x2 >= $box_x1 && $y1 <= $box_y2 && $y2 >= $box_y1} {
              set hit 1
              break
            }
          }
        }
      }
      if {$hit} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

# Root of a node in a union-find table
proc union_root {table_name node} {
  upvar 1 $table_name parent
  while {$parent($node) != $node} {
    set parent($node) $parent($parent($node))
    set node $parent($node)
  }
  return $node
}

# Whether a net's wire joins all its pins, each pin taken as its box on
# each of its layers
proc wire_joins_pins {net tables} {
  set rects {}
  set pins {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  foreach shape [wire_shapes $wire $tables] {
    if {[llength $shape] == 3} {
      lassign $shape via x y
      set via_node [llength $rects]
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"} {
          continue
        }
        lappend rects [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $via_node]
      }
    } else {
      lassign $shape layer x1 y1 x2 y2
      lappend rects [list [$layer getName] $x1 $y1 $x2 $y2 [llength $rects]]
    }
  }
  foreach iterm [$net getITerms] {
    set pin_node [llength $rects]
    lappend pins $pin_node
    set box [$iterm getBBox]
    set layer_names {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        lappend layer_names [[$geometry getTechLayer] getName]
      }
    }
    foreach name [lsort -unique $layer_names] {
      lappend rects [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] $pin_node]
    }
    if {[llength $rects] == $pin_node} {
      return 0
    }
  }
  foreach bterm [$net getBTerms] {
    set pin_node [llength $rects]
    lappend pins $pin_node
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend rects [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $pin_node]
      }
    }
    if {[llength $rects] == $pin_node} {
      return 0
    }
  }
  set count [llength $rects]
  for {set i 0} {$i < $count} {incr i} {
    set parent($i) $i
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $rects $i] layer x1 y1 x2 y2 group
    set parent([union_root parent $i]) [union_root parent $group]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $rects $j] other ox1 oy1 ox2 oy2
      if {$other eq $layer && $x1 <= $ox2 && $ox1 <= $x2 && $y1 <= $oy2 && $oy1 <= $y2} {
        set parent([union_root parent $i]) [union_root parent $j]
      }
    }
  }
  set roots {}
  foreach pin $pins {
    lappend roots [union_root parent $pin]
  }
  return [expr {[llength [lsort -unique $roots]] <= 1}]
}

# Master of the access points that a cell's pins hold, or NULL
proc access_master {inst} {
  foreach iterm [$inst getITerms] {
    foreach ap [$iterm getPrefAccessPoints] {
      return [[[$ap getMPin] getMTerm] getMaster]
    }
  }
  return NULL
}

# Location and orientation of every cell in a routed database
proc routed_placements {routed_odb} {
  set routed_db [odb::dbDatabase_create]
  odb::read_db $routed_db $routed_odb
  set placements [dict create]
  foreach inst [[[$routed_db getChip] getBlock] getInsts] {
    dict set placements [$inst getName] "[$inst getLocation] [$inst getOrient]"
  }
  odb::dbDatabase_destroy $routed_db
  return $placements
}

# Placed boxes by row, for finding a free place to move a cell to: every
# other cell, block and hard placement blockage, in database units
proc occupied_boxes {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] NULL]
  }
  return $boxes
}

# Whether a box overlaps none of the occupied boxes but the given cell's own
proc box_free {boxes inst x1 y1 x2 y2} {
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2 owner
    if {$owner ne $inst && $bx1 < $x2 && $x1 < $bx2 && $by1 < $y2 && $y1 < $by2} {
      return 0
    }
  }
  return 1
}

# Move a cell whose master, orientation and track offsets have no class to
# the nearest free sites, within three rows and eight sites, where a cell
# of one of its flavours has pin access to copy. The wires of its signal
# nets are taken off, so that they are routed again to the new pins. A
# cell on a clock net with wires stays, since clock wires are held. The
# router's own pin access, which it starts for a cell without a class,
# ended in a corrupted heap on top-route-12's held wiring. Returns whether
# the cell moved, and prints why where it did not.
proc nudge_to_class {inst classes boxes_name} {
  upvar $boxes_name boxes
  set block [ord::get_db_block]
  set wired {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      continue
    }
    if {[on_clock $net]} {
      puts "held wires: [$inst getName] ([[$inst getMaster] getName]) stays, on held clock net [$net getName]"
      return 0
    }
    lappend wired $net
  }
  set master [$inst getMaster]
  set name [$master getName]
  set base [regsub {_(R|L|SL)$} $name {}]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] x0 y0
  set candidates {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    if {abs($row_y - $y0) > 3 * $height} {
      continue
    }
    set spacing [$row getSpacing]
    set last [expr {[$row getSiteCount] - ($width + $spacing - 1) / $spacing}]
    set orient [$row getOrient]
    set index [expr {int(round(double($x0 - $row_x) / $spacing))}]
    for {set i [expr {max(0, $index - 8)}]} {$i <= min($last, $index + 8)} {incr i} {
      set x [expr {$row_x + $i * $spacing}]
      set offsets "$orient [expr {$x % 36}] [expr {$row_y % 36}]"
      foreach flavour [list $name ${base}_R ${base}_L ${base}_SL] {
        if {[dict exists $classes "$flavour $offsets"]} {
          lappend candidates [list [expr {abs($x - $x0) + abs($row_y - $y0)}] $x $row_y $orient]
          break
        }
      }
    }
  }
  set near {}
  set reach [expr {4 * $height + 20 * $width}]
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$bx2 > $x0 - $reach && $bx1 < $x0 + $reach && $by2 > $y0 - $reach && $by1 < $y0 + $reach} {
      lappend near $box
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance x y orient
    if {![box_free $near $inst $x $y [expr {$x + $width}] [expr {$y + $height}]]} {
      continue
    }
    set dont_touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setDoNotTouch $dont_touch
    lappend boxes [list $x $y [expr {$x + $width}] [expr {$y + $height}] $inst]
    foreach net $wired {
      odb::dbWire_destroy [$net getWire]
    }
    puts [format "held wires: [$inst getName] ($name) moved %.3f um to (%.3f, %.3f) %s for a class of its pin access,\
      %d wired nets to route again" [ord::dbu_to_microns $distance] [ord::dbu_to_microns $x] \
      [ord::dbu_to_microns $y] $orient [llength $wired]]
    return 1
  }
  puts "held wires: [$inst getName] ($name) stays, [llength $candidates] sites of a class within reach and none free"
  return 0
}

# Give each placed, moved or resized cell the pin access of a cell of its
# class: the same master, orientation and track offsets, which the router's
# own pin access shares within a class. The routed database holds the
# access of every other cell. A cell without such a class takes the master
# of another threshold flavour, which has the same layout, and gets its own
# master back in restore_masters. Returns the cells with their masters, the
# cells whose layout or place changed against the routed placements, and
# the cells without a class.
proc copy_pin_access {placements} {
  set classes [dict create]
  set cells {}
  set swapped_in_place {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    set offsets "[$inst getOrient] [expr {$x % 36}] [expr {$y % 36}]"
    set held_master [access_master $inst]
    set name [$inst getName]
    set moved [expr {![dict exists $placements $name] ||
      [dict get $placements $name] ne "[$inst getLocation] [$inst getOrient]"}]
    if {$moved || [$inst getPinAccessIdx] < 0 || ($held_master ne "NULL" && $held_master ne $master)} {
      lappend cells $inst $offsets $held_master $moved
      if {!$moved && [$inst getPinAccessIdx] >= 0 && $held_master ne "NULL"} {
        lappend swapped_in_place $inst $offsets $held_master
      }
    } elseif {![dict exists $classes "[$master getName] $offsets"]} {
      dict set classes "[$master getName] $offsets" [list $inst $master]
    }
  }
  # A cell swapped in flavour where it stood keeps the access of the master
  # it was routed with, which gives a class where no unchanged cell does
  # (19 cells of top-eco-7's ECO, whose router would otherwise have found
  # pin access itself)
  foreach {inst offsets held_master} $swapped_in_place {
    if {![dict exists $classes "[$held_master getName] $offsets"]} {
      dict set classes "[$held_master getName] $offsets" [list $inst $held_master]
    }
  }
  set swapped {}
  set relaid {}
  set missing {}
  set boxes {}
  foreach {inst offsets held_master moved} $cells {
    set name [[$inst getMaster] getName]
    set base [regsub {_(R|L|SL)$} $name {}]
    set classed 0
    foreach flavour [list $name ${base}_R ${base}_L ${base}_SL] {
      if {[dict exists $classes "$flavour $offsets"]} {
        set classed 1
        break
      }
    }
    if {!$classed} {
      if {![llength $boxes]} {
        set boxes [occupied_boxes]
      }
      if {[nudge_to_class $inst $classes boxes]} {
        lassign [$inst getLocation] x y
        set offsets "[$inst getOrient] [expr {$x % 36}] [expr {$y % 36}]"
        set moved 1
      }
    }
    if {$moved || $held_master eq "NULL" || [regsub {_(R|L|SL)$} [$held_master getName] {}] ne $base} {
      lappend relaid $inst
    }
    set mate ""
    foreach flavour [list $name ${base}_R ${base}_L ${base}_SL] {
      if {[dict exists $classes "$flavour $offsets"]} {
        set mate [dict get $classes "$flavour $offsets"]
        break
      }
    }
    if {$mate eq ""} {
      puts "held wires: [$inst getName] ($name, $offsets) has no class of pin access"
      lappend missing $inst
      continue
    }
    lassign $mate mate mate_master
    set access [dict create]
    foreach iterm [$mate getITerms] {
      dict set access [[$iterm getMTerm] getName] [$iterm getPrefAccessPoints]
    }
    set index [$mate getPinAccessIdx]
    if {$mate_master ne [$inst getMaster]} {
      lappend swapped $inst [$inst getMaster]
      set dont_touch [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster $mate_master
      $inst setDoNotTouch $dont_touch
    }
    $inst setPinAccessIdx $index
    foreach iterm [$inst getITerms] {
      foreach mpin [[$iterm getMTerm] getMPins] {
        $iterm setAccessPoint $mpin NULL
      }
      foreach ap [dict get $access [[$iterm getMTerm] getName]] {
        $iterm setAccessPoint [$ap getMPin] $ap
      }
    }
  }
  return [list $swapped $relaid $missing]
}

proc restore_masters {swapped} {
  foreach {inst master} $swapped {
    set dont_touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch $dont_touch
  }
}

# Whether a net is a clock net or reaches a clock pin
proc on_clock {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Boxes around the preferred access points of the given pins, as far as a
# held M2 wire must stay from the pin's first via
proc access_boxes {iterms via} {
  set m2 {}
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] eq "M2"} {
      set m2 [list [expr {[$box xMin] - 17}] [expr {[$box yMin] - 17}] [expr {[$box xMax] + 17}] [expr {[$box yMax] + 17}]]
    }
  }
  lassign $m2 dx1 dy1 dx2 dy2
  set boxes {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x0 y0
    foreach ap [$iterm getPrefAccessPoints] {
      lassign [$ap getPoint] x y
      lappend boxes [list [expr {$x0 + $x + $dx1}] [expr {$y0 + $y + $dy1}] [expr {$x0 + $x + $dx2}] [expr {$y0 + $y + $dy2}]]
    }
  }
  return $boxes
}

# Boxes of the pin shapes on a layer of the given cells, widened by the
# spacing kept around an access via
proc pin_boxes {insts layer_name} {
  set boxes {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set orient [$inst getOrient]
    foreach iterm [$inst getITerms] {
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne $layer_name} {
            continue
          }
          lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x1 y1 x2 y2
          switch $orient {
            R0 {}
            MX {lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2}
            MY {lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2}
            R180 {
              lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
              lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
            }
            default {error "held wires: [$inst getName] has orientation $orient"}
          }
          lappend boxes [list [expr {$x0 + $x1 - 17}] [expr {$y0 + $y1 - 17}] [expr {$x0 + $x2 + 17}] \
            [expr {$y0 + $y2 + 17}]]
        }
      }
    }
  }
  return $boxes
}

# Stop on a held clock wire with M1 or a first via inside a placed or
# resized cell. The router checks no held shape against a cell, so such a
# short would stay unseen, and clock nets are never routed again.
proc check_clock_wires_clear {clock_nets cell_boxes tables} {
  set inner {}
  foreach box $cell_boxes {
    lassign $box x1 y1 x2 y2
    lappend inner [list [expr {$x1 + 1}] [expr {$y1 + 1}] [expr {$x2 - 1}] [expr {$y2 - 1}]]
  }
  set crossing [nets_over_boxes $clock_nets $inner M1 $tables]
  foreach net $crossing {
    puts "held wires: clock net [$net getName] has M1 inside a placed or resized cell"
  }
  if {[llength $crossing]} {
    error "held wires: [llength $crossing] clock nets over placed or resized cells"
  }
}

# Stop on a held wire that differs from its signature
proc check_held_wires {held signatures} {
  set differing 0
  foreach net $held {
    if {[$net getWire] eq "NULL" || [wire_signature [$net getWire]] ne [dict get $signatures [$net getName]]} {
      puts "held wires: [$net getName] has another wire"
      incr differing
    }
  }
  if {$differing} {
    error "held wires: $differing held wires changed"
  }
}

# Stop on a routed net whose wire leaves one of its pins apart
proc check_routed_nets {nets tables} {
  set open 0
  foreach net $nets {
    if {![wire_joins_pins $net $tables]} {
      puts "held wires: [$net getName] is open"
      incr open
    }
  }
  if {$open} {
    error "held wires: $open routed nets open"
  }
}

# Count the markers in a report of the detailed router, which it writes
# empty when it leaves none
proc router_violations {report} {
  if {![file exists $report]} {
    error "held wires: the router wrote no report $report"
  }
  set handle [open $report]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $markers
}

# Nets named at the markers of a router report, as it writes them, and each
# marker's layer and box in database units, widened by 0.1 um
proc violation_sites {report dbu} {
  set names {}
  set boxes {}
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[string match net:* $source]} {
          lappend names [string range $source 4 end]
        }
      }
    } elseif {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} \
                 $line -> x1 y1 x2 y2 layer]} {
      set margin [expr {round(0.1 * $dbu)}]
      lappend boxes $layer [list [expr {round($x1 * $dbu) - $margin}] [expr {round($y1 * $dbu) - $margin}] \
        [expr {round($x2 * $dbu) + $margin}] [expr {round($y2 * $dbu) + $margin}]]
    } elseif {[regexp {^\s*bbox} $line]} {
      error "held wires: unread marker line in $report: $line"
    }
  }
  close $handle
  return [list [lsort -unique $names] $boxes]
}

# Stop on any antenna violation, or on a check that wrote no report
proc check_antennas_clean {report} {
  file delete -force $report
  set violations [check_antennas -report_file $report]
  if {![file exists $report]} {
    error "held wires: the antenna check wrote no report $report"
  }
  if {$violations} {
    error "held wires: $violations antenna violations in $report"
  }
}
