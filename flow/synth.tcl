# Synthesis

yosys -import
source $::env(SETTINGS)
source flow/kit.tcl
set out $::env(OUT_DIR)

# Map to every kit flavor, with the flops from the first
set liberty_args {}
foreach lib $kit_libs {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell $synth_dont_use {
  lappend dont_use_args -dont_use $cell
}

# Write the ABC drive and load
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_$primary_vt"
puts $constr "set_load $synth_abc_load_ff"
close $constr

# Read cells as black boxes, which keeps the RTL's clock gates
foreach lib $kit_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the RTL with its hierarchy
puts "synth: reading [llength $::env(RTL_FILES)] RTL files for $design"
read_slang -j 4 --keep-hierarchy --ignore-assertions --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Map register arrays to flops by word and bit before optimization can widen
# them into memory rows, which would rename their flops and break the
# register pairing of the RTL comparison
yosys proc
memory_dff
memory_collect
memory_map
opt_clean

# Drop initial values, which no flop holds at power-up
setattr -unset init

# Optimize coarse logic in each unit
synth -top $design -run :fine
design -save coarse

# Map a netlist, used for the unit count and for the flat netlist
proc map_cells {out} {
  global liberty_args dont_use_args kit_seq_libs synth_period_ps synth_abc_script

  # Build adders from plain gates with Kogge-Stone carries, not from the
  # kit's full adders, so that ABC maps them for delay
  synth -run fine: -noabc -extra-map +/choices/kogge-stone.v
  chformal -remove
  delete t:\$print

  # Name each flop after the register it holds
  splitnets
  yosys rename -wire t:*DFF*
  opt -purge

  # Map flops, then logic for the clock period
  dfflibmap -liberty [lindex $kit_seq_libs 0] {*}$dont_use_args
  opt
  setundef -zero
  abc -script $synth_abc_script {*}$liberty_args {*}$dont_use_args -constr $out/abc.constr -D $synth_period_ps
  splitnets
  opt_clean -purge
}

# Count cells per unit
puts "synth: mapping the hierarchy for the unit count"
map_cells $out
write_json $out/1_synth_hier.json

# Flatten and map for placement
puts "synth: mapping the flat netlist"
design -load coarse
flatten
opt -full
map_cells $out

# Tie constants and buffer ports that share a net
hilomap -singleton -hicell {*}$kit_tie_high -locell {*}$kit_tie_low
insbuf -buf BUFx2_ASAP7_75t_$primary_vt A Y

# Stop on cells left unmapped, and write the netlist
tee -o $out/synth_check.txt check -mapped
check -assert -mapped
tee -o $out/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
puts "synth: wrote $out/1_synth.v"
