# Routed top views for chip integration

source $::env(SETTINGS)
source flow/kit.tcl
source flow/load.tcl
set corner $::env(CORNER)
set odb $::env(VIEW_ODB)
set spef $::env(VIEW_SPEF)
set out $::env(VIEW_DIR)
set work $::env(VIEW_WORK)

# List this corner's Liberty. The tile has a view for each corner, the SRAMs
# a typical view alone, which their 10% derate in the constraints covers.
set libs {}
foreach lib $kit_libs {
  lappend libs [string map [list _SS_ _${corner}_] $lib]
}
foreach lib $macro_libs {
  lappend libs [string map [list _SS.lib _${corner}.lib] $lib]
}

# Stop on a missing input before reading any
set missing {}
foreach file [concat $odb $spef $sdc $libs] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  error "views: missing inputs: [join $missing {, }]"
}
puts "views: $corner view of $odb with $spef and [llength $libs] Liberty files"

# Read the top with this corner alone, since with several corners loaded
# every view would get the slow clock-to-output
read_db $odb
suppress_message STA 1212
foreach lib $libs {
  read_liberty $lib
}

# Copy the functional constraints without set_driving_cell, which
# write_timing_model would count into every arc of the view
set source [open $sdc]
set copy [open $work/fbc_top_views_$corner.sdc w]
set dropping 0
set dropped 0
foreach line [split [read $source] "\n"] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    set dropping 1
    incr dropped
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
puts "views: $dropped set_driving_cell commands left out of $sdc"

# Read the parasitics and stop on any net or pin they do not match
utl::redirectStringBegin
set failed [catch {read_spef $spef} message]
set log [utl::redirectStringEnd]
puts -nonewline $log
if {$failed} {
  error "views: $spef: $message"
}
set misses [regexp -all -line {^\[WARNING (STA|ODB)-\d+\].*} $log]
if {$misses} {
  error "views: $spef: $misses warnings while reading it"
}

# Time the built tree with its propagated latency on the extracted wires.
# The port budgets count from the register nearest the mean clock arrival
# when they are read, so they are read after the parasitics.
set ::clock_tree_built 1
read_constraints $work/fbc_top_views_$corner.sdc

# Write the timing view of the functional mode
write_timing_model -library_name fbc_top_$corner -cell_name $design $out/fbc_top_$corner.lib
if {![file size $out/fbc_top_$corner.lib]} {
  error "views: $out/fbc_top_$corner.lib is empty"
}
puts "views: wrote $out/fbc_top_$corner.lib"

# Write the abstract once, with every layer the top uses blocked over its area
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/fbc_top.lef
  if {![file size $out/fbc_top.lef]} {
    error "views: $out/fbc_top.lef is empty"
  }
  puts "views: wrote $out/fbc_top.lef"
}
