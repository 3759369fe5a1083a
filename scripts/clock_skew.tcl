# Clock arrival at the port registers of both levels

# Load, annotate and constrain the flat design as flat timing does
set flat_load_only 1
set script_name clock_skew
source scripts/flat_timing.tcl

set clock [get_clocks core_clk]
set period [get_property $clock period]

# Measure every register on the core clock. An arrival is the midpoint of
# the early and late rising edge at the clock pin, so that OCV counts alike
# on both sides.
set arrival [dict create]
set unclocked 0
set srams [dict create]
foreach pin [all_registers -clock core_clk -clock_pins] {
  set instance [get_full_name [$pin instance]]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    incr unclocked
    continue
  }
  set time [expr {($early + $late) / 2.0}]
  if {[string match fake* [[[$pin instance] cell] name]]} {
    dict set srams $instance $time
  } else {
    dict set arrival $instance $time
  }
}
if {$unclocked} {
  error "clock_skew: $unclocked registers on core_clk have no clock arrival"
}
progress "measured [dict size $arrival] registers and [dict size $srams] SRAMs on core_clk"

# Find the registers behind and ahead of a set of pins, through logic only
proc registers_behind {pins} {
  set found {}
  foreach cell [get_fanout -from $pins -flat -only_cells -endpoints_only -trace_arcs enabled] {
    lappend found [get_full_name $cell]
  }
  return $found
}
proc registers_ahead {pins} {
  set found {}
  foreach cell [get_fanin -to $pins -flat -only_cells -startpoints_only -trace_arcs enabled] {
    lappend found [get_full_name $cell]
  }
  return $found
}

# Collect the tile port pins. The clock, the scan enable and the scan
# inputs are left out, since in this mode they reach no register as data.
set tile_inputs {}
set tile_outputs {}
foreach tile $tiles {
  set name [string map {[ \\[ ] \\]} [get_full_name $tile]]
  foreach pin [get_pins $name/*] {
    set port [get_property $pin lib_pin_name]
    if {$port in {clk scan_en} || [string match scan_in* $port]} continue
    if {[get_property $pin direction] eq "input"} {
      lappend tile_inputs $pin
    } else {
      lappend tile_outputs $pin
    }
  }
}

# Sort the port registers into groups
set groups [dict create]
dict set groups tile_port [concat [registers_behind $tile_inputs] [registers_ahead $tile_outputs]]
dict set groups top_boundary [concat [registers_ahead $tile_inputs] [registers_behind $tile_outputs]]
set crossbar_inputs [get_ports {quad*_valid quad*_data[*] quad*_pos[*] body*_ready hdr_ready}]
set crossbar_outputs [get_ports {quad*_ready body*_valid body*_data[*] body*_addr[*] body*_strobe[*] body*_last
  hdr_valid hdr_data[*] hdr_addr[*] hdr_strobe hdr_last}]
dict set groups crossbar_port [concat [registers_behind $crossbar_inputs] [registers_ahead $crossbar_outputs]]

# Sort every register by level, and the tile registers by tile
set tile_names [lsort [lmap tile $tiles { get_full_name $tile }]]
set top_all {}
set tile_all {}
dict for {instance time} $arrival {
  set owner [lsearch -exact $tile_names [lindex [split $instance /] 0]]
  if {$owner >= 0} {
    lappend tile_all $instance
    dict lappend groups tile_$owner $instance
  } else {
    lappend top_all $instance
  }
}
dict set groups top_all $top_all
dict set groups tile_all $tile_all
dict set groups all [concat $top_all $tile_all]

# Check that each port group holds registers of the right level
foreach {group level} {tile_port tile top_boundary top crossbar_port top} {
  set kept {}
  foreach instance [lsort -unique [dict get $groups $group]] {
    if {![dict exists $arrival $instance]} continue
    set owner [expr {[lsearch -exact $tile_names [lindex [split $instance /] 0]] >= 0 ? "tile" : "top"}]
    if {$owner ne $level} {
      error "clock_skew: $instance is in $group but not in the $level"
    }
    lappend kept $instance
  }
  if {![llength $kept]} { error "clock_skew: no register found for $group" }
  dict set groups $group $kept
}

# Give each group its least, greatest and mean arrival
proc statistics {instances} {
  set times [lmap instance $instances { dict get $::arrival $instance }]
  set least [tcl::mathfunc::min {*}$times]
  set most [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $times] $least $most $mean [expr {$most - $least}]]
}
set report [open $reports/clock_skew.txt w]
set line [format "%-14s %8s %9s %9s %9s %9s" group registers "min ps" "max ps" "mean ps" "skew ps"]
puts $report $line
puts $line
set order {all top_all tile_all top_boundary tile_port crossbar_port}
foreach group [concat $order [lsort [lsearch -all -inline [dict keys $groups] tile_?]]] {
  lassign [statistics [dict get $groups $group]] count least most mean spread
  set line [format "%-14s %8d %9.1f %9.1f %9.1f %9.1f" $group $count $least $most $mean $spread]
  puts $report $line
  puts $line
  record ${group}_count $count
  record ${group}_min $least
  record ${group}_max $most
  record ${group}_mean $mean
  record ${group}_skew $spread
}
if {[dict size $srams]} {
  set times [dict values $srams]
  set line [format "%-14s %8d %9.1f %9.1f" srams [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  puts $report $line
  puts $line
}

# Compare the top's boundary registers with the tiles' port registers
lassign [statistics [dict get $groups top_boundary]] count top_least top_most top_mean
lassign [statistics [dict get $groups tile_port]] count tile_least tile_most tile_mean
record boundary_mean_offset [expr {$tile_mean - $top_mean}]
record boundary_worst_pair [expr {max($tile_most - $top_least, $top_most - $tile_least)}]

# Measure the port skew, the distance of each port register from the mean
# arrival of every register on the clock
lassign [statistics [dict get $groups all]] count least most mean
set worst 0.0
set worst_register ""
foreach group {top_boundary tile_port crossbar_port} {
  foreach instance [dict get $groups $group] {
    set distance [expr {abs([dict get $arrival $instance] - $mean)}]
    if {$distance > $worst} {
      set worst $distance
      set worst_register $instance
    }
  }
}
record port_skew $worst
record port_skew_register $worst_register
record period $period

close $report
record complete 1
close $results
progress "port skew [format %.1f $worst] ps at $worst_register"
