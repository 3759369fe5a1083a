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

# Give each input of the view the transition limit of the cells that it
# drives inside the tile. write_timing_model writes none, and its arcs are
# taken without an input edge, so without a limit the top's repair and
# sign-off let any edge reach those cells (release-6: up to 724.8 ps at SS
# against their 320 ps). A cell pin's limit is its own max_transition, or
# its library's default where it has none, and an input takes the lowest
# limit on its net. A cell found in no library of this corner stops the
# step.
set pin_limits {}
set cell_defaults {}
foreach lib $kit_libs {
  set lib [string map [list _SS_ _${corner}_] $lib]
  set default ""
  set cell ""
  set pin ""
  foreach line [split [exec zcat -f $lib] "\n"] {
    if {[regexp {^\s*default_max_transition\s*:\s*([0-9.]+)} $line -> value]} {
      set default $value
    } elseif {[regexp {^\s*cell\s*\(\s*"?([^)"\s]+)"?\s*\)} $line -> cell]} {
      set pin ""
      if {$default eq ""} {
        error "tile_views: $lib describes $cell ahead of its default_max_transition"
      }
      dict set cell_defaults $cell $default
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^)"\s]+)"?\s*\)} $line -> pin]} {
    } elseif {$pin ne "" && [regexp {^\s*max_transition\s*:\s*([0-9.]+)} $line -> value]} {
      dict set pin_limits $cell/$pin $value
    }
  }
}
set input_limits {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set limit ""
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    set key $master/[[$iterm getMTerm] getName]
    if {[dict exists $pin_limits $key]} {
      set value [dict get $pin_limits $key]
    } elseif {[dict exists $cell_defaults $master]} {
      set value [dict get $cell_defaults $master]
    } else {
      error "tile_views: [$bterm getName] drives $master, which no Liberty of $corner describes"
    }
    if {$limit eq "" || $value < $limit} {
      set limit $value
    }
  }
  if {$limit ne ""} {
    dict set input_limits [$bterm getName] $limit
  }
}
set file [open $out/fbc_tile_$corner.lib]
set lines [split [read $file] "\n"]
close $file
set pin ""
set written {}
set given 0
foreach line $lines {
  lappend written $line
  if {[regexp {^(\s*)pin\("([^"]+)"\)\s*\{\s*$} $line -> indent name]} {
    set pin $name
  } elseif {$pin ne "" && [regexp {^(\s*)direction\s*:\s*input;\s*$} $line -> indent]} {
    if {[dict exists $input_limits $pin]} {
      lappend written "${indent}max_transition : [dict get $input_limits $pin];"
      incr given
    }
    set pin ""
  } else {
    set pin ""
  }
}
if {$given != [dict size $input_limits]} {
  error "tile_views: gave $given of [dict size $input_limits] driven inputs a transition limit"
}
set file [open $out/fbc_tile_$corner.lib w]
puts -nonewline $file [join $written "\n"]
close $file
set values [lsort -unique [dict values $input_limits]]
puts "tile_views: $given inputs limited to [join $values {, }] ps"
puts "tile_views: wrote $out/fbc_tile_$corner.lib"

# Write the abstract once, with every layer the tile uses blocked over its area
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/fbc_tile.lef
  puts "tile_views: wrote $out/fbc_tile.lef"
}
