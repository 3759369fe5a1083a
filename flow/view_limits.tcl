# Transition limits on the inputs of a timing view
#
# write_timing_model writes no limit on a block's inputs and takes its arcs
# without an input edge, so without one the level above neither repairs nor
# checks the edges that reach the block's first cells. Each driven input gets
# the lowest limit of the cells on its net inside the block: a cell pin's own
# max_transition, or its library's default_max_transition where it has none.
# A cell that no given Liberty describes, or that has no limit, stops the step.

# Read the limits of every cell pin, and each cell's default, from Liberty files
proc view_cell_limits {libs} {
  set pin_limits {}
  set cell_defaults {}
  foreach lib $libs {
    set default ""
    set cell ""
    set pin ""
    foreach line [split [exec zcat -f $lib] "\n"] {
      if {[regexp {^\s*default_max_transition\s*:\s*([0-9.]+)} $line -> value]} {
        set default $value
      } elseif {[regexp {^\s*cell\s*\(\s*"?([^)"\s]+)"?\s*\)} $line -> cell]} {
        set pin ""
        dict set cell_defaults $cell $default
      } elseif {[regexp {^\s*pin\s*\(\s*"?([^)"\s]+)"?\s*\)} $line -> pin]} {
      } elseif {$pin ne "" && [regexp {^\s*max_transition\s*:\s*([0-9.]+)} $line -> value]} {
        dict set pin_limits $cell/$pin $value
      }
    }
  }
  return [list $pin_limits $cell_defaults]
}

# Find the limit of each driven input of the loaded block
proc view_input_limits {libs} {
  lassign [view_cell_limits $libs] pin_limits cell_defaults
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
      } elseif {[dict exists $cell_defaults $master] && [dict get $cell_defaults $master] ne ""} {
        set value [dict get $cell_defaults $master]
      } else {
        error "view limits: [$bterm getName] drives $key, for which no given Liberty has a transition limit"
      }
      if {$limit eq "" || $value < $limit} {
        set limit $value
      }
    }
    if {$limit ne ""} {
      dict set input_limits [$bterm getName] $limit
    }
  }
  if {![dict size $input_limits]} {
    error "view limits: no driven input found"
  }
  return $input_limits
}

# Write each input's limit into the view, after its direction
proc limit_view_inputs {view libs} {
  set input_limits [view_input_limits $libs]
  set file [open $view]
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
    error "view limits: $view: gave $given of [dict size $input_limits] driven inputs a transition limit"
  }
  set file [open $view w]
  puts -nonewline $file [join $written "\n"]
  close $file
  puts "view limits: $view: $given inputs limited to [join [lsort -unique [dict values $input_limits]] {, }] ps"
}
