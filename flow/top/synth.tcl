# Top synthesis

yosys -import
source $::env(SETTINGS)

# Read the hardened tile and the SRAMs as black boxes from their Liberty
foreach lib $macro_libs {
  read_liberty -lib $lib
}

source flow/synth.tcl
