# Top ECO routing of the changed nets

source $::env(SETTINGS)
source flow/kit.tcl
source flow/load.tcl
source flow/top/eco_fixes.tcl
source flow/top/held_wires.tcl
source flow/top/clock_eco.tcl
set out $::env(OUT_DIR)
set reports $out/reports
# The pass's routed input and its result, as in eco.tcl
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
file mkdir $reports
set started [clock seconds]

# Read the repaired top, or in a later round the one that the round before
# wrote with the nets at its violations unrouted
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$round == 1} {
  read_db $out/${eco_out}_repaired.odb
} else {
  read_db $out/${eco_out}_round$round.odb
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Route every signal net without a wire and hold every wire there is
set routed [dict create]
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    lappend held $net
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set routed [$net getName] $net
  }
}
puts "eco route: [dict size $routed] nets without wires"

if {$round == 1} {
  # Stop on a clock net without wires, since the clock nets keep their
  # routes, except those that the ECO's leaf splits changed or added
  set file [open $out/${eco_out}_clock_nets.txt r]
  set clock_routed [split [string trim [read $file]] \n]
  close $file
  dict for {name net} $routed {
    if {[on_clock $net] && [lsearch -exact $clock_routed $name] < 0} {
      error "eco route: clock net $name has no wires"
    }
  }
  foreach name $clock_routed {
    if {![dict exists $routed $name]} {
      error "eco route: clock net $name of a leaf split has wires or no pins to route"
    }
  }
  puts "eco route: [llength $clock_routed] clock nets of leaf splits to route"
} else {
  dict for {name net} $routed {
    if {[on_clock $net]} {
      error "eco route: clock net $name has no wires in round $round"
    }
  }
}

# Give the placed, moved and resized cells the pin access of their class.
# The router then reads every cell's access from the database and skips
# its own pin access, which took 11.6 min at 3 threads in a trial of this
# stage even with the held pins left out, since it works on whole classes
# of cells.
lassign [copy_pin_access [routed_placements $out/$eco_in.odb]] swapped relaid missing
puts "eco route: pin access of [llength $relaid] placed, moved or resized cells taken from their class,\
  [expr {[llength $swapped] / 2}] through another flavour, [llength $missing] without a class"

set tables [wire_code_tables]
if {$round == 1} {
  # Route the nets of cells moved to a class, whose wires the move took off
  set still_held {}
  foreach net $held {
    if {[$net getWire] eq "NULL"} {
      dict set routed [$net getName] $net
    } else {
      lappend still_held $net
    }
  }
  puts "eco route: [expr {[llength $held] - [llength $still_held]}] nets of moved cells to route again"
  set held $still_held

  # Route again the signal nets whose wires lie on the M1 of a placed, moved
  # or resized cell, or where the first via of one of its routed pins lands.
  # The router holds every other wire and never sees a short between two held
  # shapes, and a held M2 wire over a new hold buffer's pin had kept its
  # short through every pass in a trial of this stage. Clock nets stay, and
  # none may have M1 inside such a cell.
  set cell_boxes {}
  foreach inst $relaid {
    set box [$inst getBBox]
    lappend cell_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set access_pins {}
  foreach inst $relaid {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $routed [$net getName]]} {
        lappend access_pins $iterm
      }
    }
  }
  set first_via ""
  foreach via [$tech getVias] {
    if {[[$via getBottomLayer] getName] eq "M1" && [[$via getTopLayer] getName] eq "M2"} {
      set first_via $via
      break
    }
  }
  set covering [lsort -unique [concat [nets_over_boxes $held $cell_boxes M1 $tables] \
    [nets_over_boxes $held [access_boxes $access_pins $first_via] M2 $tables]]]

  # Route again the signal nets with a held M2 wire over an M2 pin of such a
  # cell. The router checks no held shape against a pin: in release-5 a held
  # M2 wire crossed the M2 pin of an XNOR2x1 resized and moved under it, and
  # only the sign-off's LVS found the short.
  set relaid_names {}
  foreach inst $relaid {
    lappend relaid_names [$inst getName]
  }
  set over_pins [nets_over_boxes $held [pin_boxes $relaid M2] M2 $tables]
  foreach net $over_pins {
    if {![on_clock $net]} {
      continue
    }
    set own 0
    foreach iterm [$net getITerms] {
      if {[lsearch -exact $relaid_names [[$iterm getInst] getName]] >= 0} {
        set own 1
      }
    }
    if {!$own} {
      error "eco route: held clock net [$net getName] over an M2 pin of a placed, moved or resized cell"
    }
  }
  set covering [lsort -unique [concat $covering $over_pins]]
  puts "eco route: [llength $over_pins] held nets over M2 pins of placed, moved or resized cells"
  set clocks_held {}
  foreach net $covering {
    if {[on_clock $net]} {
      lappend clocks_held $net
      continue
    }
    odb::dbWire_destroy [$net getWire]
    dict set routed [$net getName] $net
  }
  check_clock_wires_clear $clocks_held $cell_boxes $tables
  set still_held {}
  foreach net $held {
    if {[$net getWire] ne "NULL"} {
      lappend still_held $net
    }
  }
  set held $still_held
  puts "eco route: [expr {[llength $covering] - [llength $clocks_held]}] signal nets over placed, moved or resized\
    cells routed again, [llength $clocks_held] clock nets beside them held"
  puts "eco route: [dict size $routed] nets to route, [llength $held] wires held"
}

# Let the router find pin access itself where a cell on a routed net has
# no class to copy it from
set pin_access 0
foreach inst $missing {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $routed [$net getName]]} {
      set pin_access 1
    }
  }
}

set signatures [dict create]
foreach net $held {
  dict set signatures [$net getName] [wire_signature [$net getWire]]
}

# Route the nets without wires, and hold every other net. Where the router
# leaves violations, the signal nets named at them and the held signal nets
# with a shape within 0.1 um of one lose their wires, and a later round in an
# OpenROAD session of its own routes them alone, since a second
# detailed_route in one session stops (DRT-0053). In release-6's first pass
# the router left four M2 end-of-line markers through 60 passes.
if {[dict size $routed]} {
  # Route the nets globally on the routing stage's layers. The global
  # router routes only nets without wires, and counts every held wire as
  # used capacity.
  set_routing_layers -signal $min_routing_layer-M8
  set_routing_layers -clock M4-M8
  set_global_routing_layer_adjustment $min_routing_layer-M6 0.25
  set_global_routing_layer_adjustment M8 1.0
  set_global_routing_layer_adjustment M7 -0.6
  global_route -congestion_iterations 20 -verbose -congestion_report_file $reports/${eco_out}_congestion.rpt
  puts [format "eco route: round %d, global routing done after %.1f min" $round \
    [expr {([clock seconds] - $started) / 60.0}]]

  # Hold the other nets as special wiring of their own shapes, without
  # guides. The detailed router then routes only the nets without wires and
  # never rips up a held shape. Held as regular nets with fixed wires, they
  # had made every worker of the router's first pass take them in, which
  # stalled that pass and took the memory past 12 GB. A held clock net
  # keeps its width but not its rule's spacing, which the router no longer
  # sees beside the nets that it routes.
  foreach net $held {
    $net clearGuides
    make_wire_special $net $tables
  }
  puts [format "eco route: %d nets held as special wiring after %.1f min" [llength $held] \
    [expr {([clock seconds] - $started) / 60.0}]]

  # Keep the held wires off their nets while the router runs. It wrote a
  # wire of its own over every held net's wire in a trial of this stage,
  # although it routes none of them.
  set bare [dict create]
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL"} {
      dict set bare [$net getName] 1
    }
  }
  set originals [dict create]
  foreach net $held {
    set wire [$net getWire]
    $wire detach
    dict set originals [$net getName] $wire
  }

  # Route the nets in detail up to M7
  set drc_report $reports/${eco_out}_drc.rpt
  file delete -force $drc_report
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  if {$pin_access} {
    puts "eco route: a routed pin's cell has no class, so the router finds pin access itself"
    detailed_route -output_drc $drc_report -verbose 1
  } else {
    detailed_route -output_drc $drc_report -verbose 1 -no_pin_access
  }
  puts [format "eco route: round %d, detailed routing done after %.1f min" $round \
    [expr {([clock seconds] - $started) / 60.0}]]

  # Give the held nets their own wiring and the cells their masters back,
  # and take off any wire that the router left on a net it did not route
  foreach net $held {
    clear_wire_special $net
    [dict get $originals [$net getName]] attach $net
  }
  restore_masters $swapped
  set stray 0
  foreach net [$block getNets] {
    if {[dict exists $bare [$net getName]] && ![dict exists $routed [$net getName]] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr stray
    }
  }
  puts "eco route: $stray router wires taken off nets without wires that were not routed"

  check_held_wires $held $signatures
  puts "eco route: [llength $held] held wires exactly as they were"
  check_routed_nets [dict values $routed] $tables
  puts "eco route: [dict size $routed] routed nets join all their pins"

  # Stop on violations left in the last round
  set markers [router_violations $drc_report]
  puts "eco route: round $round, $markers DRC violations left by the router"
  if {$markers} {
    file copy -force $drc_report $reports/${eco_out}_drc_round$round.rpt
    if {$round >= 3} {
      error "eco route: $markers router violations in $drc_report"
    }

    # Take the wires off the signal nets at the markers for the next round
    lassign [violation_sites $drc_report [$block getDbUnitsPerMicron]] named boxes
    if {[llength $boxes] != 2 * $markers} {
      error "eco route: [expr {[llength $boxes] / 2}] marker boxes read for $markers markers in $drc_report"
    }
    set freed [dict create]
    foreach name $named {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        error "eco route: net $name of $drc_report not found"
      }
      if {![$net isSpecial] && ![on_clock $net]} {
        dict set freed [$net getName] $net
      }
    }
    set layer_boxes [dict create]
    foreach {layer box} $boxes {
      dict lappend layer_boxes $layer $box
    }
    dict for {layer layer_list} $layer_boxes {
      foreach net [nets_over_boxes $held $layer_list [list $layer] $tables] {
        if {![on_clock $net]} {
          dict set freed [$net getName] $net
        }
      }
    }
    if {![dict size $freed]} {
      error "eco route: no signal net to route again at the $markers router violations in $drc_report"
    }
    dict for {name net} $freed {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set next [expr {$round + 1}]
    write_db $out/${eco_out}_round$next.odb
    puts "eco route: round $round, [dict size $freed] nets at the violations left for round $next: [dict keys $freed]"
    exit
  }
} else {
  restore_masters $swapped
  puts "eco route: no net changed, so no net is routed again"
}
check_antennas_clean $reports/${eco_out}_antennas.txt
puts "eco route: no antenna violations"

# Write the database ahead of extraction, which drops the router's patches
write_db $out/$eco_out.odb
puts [format "eco route: wrote $eco_out.odb after %.1f min" [expr {([clock seconds] - $started) / 60.0}]]

# Read both corners and report timing on newly extracted wires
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
define_process_corner -ext_model_index 0 SS
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/$eco_out.spef
read_spef -corner SS $out/$eco_out.spef
read_spef -corner FF $out/$eco_out.spef
set ::clock_tree_built 1
read_constraints $sdc
check_timing_setup

# Hold the test controls as the repair stage did
set_false_path -from [get_ports {scan_en test_mode}]
hold_cases
report_slack after
report_checks -path_delay max -corner SS -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/${eco_out}_setup.txt
report_checks -path_delay min -corner FF -group_path_count 10 -digits 1 > $reports/${eco_out}_hold.txt
set electrical [report_electrical after $reports/${eco_out}_electrical.txt]

# Note whether the routed changes meet setup by the gap to sign-off, hold at
# zero at SS and FF, and every electrical limit, for the make rule that runs
# the stage a second time where they do not. Sign-off read release-5's worst
# setup path 3.2 ps worse than this stage's extraction.
set result met
if {[worst_slack max SS] < $eco_setup_floor} {
  set result missed
}
foreach corner {FF SS} {
  if {[worst_slack min $corner] < 0} {
    set result missed
  }
}
if {$electrical} {
  set result missed
}

# The port registers' clock against their mean at SS, which sign-off holds
# within 44.4 ps (5% of the period). On top-eco-7 the one register over it
# hung on a leaf that the first pass had split on placement estimates. The
# stage's swaps only make late registers earlier, so only the late side
# asks for a second pass.
set arrivals {}
foreach pin [port_register_clock_pins] {
  lappend arrivals [clock_arrival $pin]
}
set mean [mean_of $arrivals]
set early [expr {$mean - [tcl::mathfunc::min {*}$arrivals]}]
set late [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]
puts [format "eco route: %d port registers from %.1f ps before to %.1f ps after their mean of %.1f ps at SS" \
  [llength $arrivals] $early $late $mean]
if {$late > 40} {
  set result missed
}
set file [open $out/${eco_out}_result.txt w]
puts $file $result
close $file
puts "eco route: the routed changes $result the margins"
foreach report {setup_before hold_before electrical_before setup_swapped electrical_repaired setup hold electrical} {
  if {![file exists $reports/${eco_out}_$report.txt]} {
    error "eco route: report ${eco_out}_$report.txt missing"
  }
}
puts [format "eco route: done after %.1f min" [expr {([clock seconds] - $started) / 60.0}]]
