# ASAP7 kit files

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM

# Pick the Vt flavors, the first gives the flops and taps
if {![info exists synth_vt]} {
  set synth_vt {R L SL}
}
set primary_vt [lindex $synth_vt 0]

# List the SS corner Liberty (0.63 V, 100 C)
set kit_seq_libs {}
set kit_comb_libs {}
foreach vt $synth_vt {
  set name [dict get {R RVT L LVT SL SLVT} $vt]
  lappend kit_seq_libs $kit_lib_dir/asap7sc7p5t_SEQ_${name}_SS_nldm_220123.lib
  lappend kit_comb_libs \
    $kit_lib_dir/asap7sc7p5t_AO_${name}_SS_nldm_211120.lib.gz \
    $kit_lib_dir/asap7sc7p5t_INVBUF_${name}_SS_nldm_220122.lib.gz \
    $kit_lib_dir/asap7sc7p5t_OA_${name}_SS_nldm_211120.lib.gz \
    $kit_lib_dir/asap7sc7p5t_SIMPLE_${name}_SS_nldm_211120.lib.gz
}
set kit_libs [concat $kit_seq_libs $kit_comb_libs]

# List the technology and cell LEFs
set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_cell_lefs {}
foreach vt $synth_vt {
  lappend kit_cell_lefs $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Name the cells that the flow places
set kit_site asap7sc7p5t
set kit_tap_cell TAPCELL_ASAP7_75t_$primary_vt
set kit_tie_high [list TIEHIx1_ASAP7_75t_$primary_vt H]
set kit_tie_low [list TIELOx1_ASAP7_75t_$primary_vt L]
set kit_port_buffer BUFx4_ASAP7_75t_$primary_vt
set kit_tracks $kit_dir/openRoad/make_tracks.tcl
set kit_rc $kit_dir/setRC.tcl

# Read every Liberty file of the corner, without the kit's known
# warning on timing groups of output pins
proc read_kit_liberty {} {
  suppress_message STA 1212
  foreach lib $::kit_libs {
    read_liberty $lib
  }
}
