# Always-on top settings

set design fbc_top
set sdc flow/constraints/fbc_top_func.sdc

# hardened tile and SRAM views
if {![info exists tile_views]} {
  set tile_views build/fbc_tile/views
}
set kit_macro_dir $::env(FLOW_HOME)/platforms/asap7
set sram_masters {fakeregfile_128x64 fakeram_256x128 fakeram7_64x21}
set macro_lefs [list $tile_views/fbc_tile.lef]
set macro_libs [list $tile_views/fbc_tile_SS.lib]
foreach master $sram_masters {
  lappend macro_lefs $kit_macro_dir/lef/$master.lef
  lappend macro_libs build/kit/$master.lib
}

# synthesis
set synth_vt {R L SL}
set synth_period_ps 888
set synth_abc_script $::env(FLOW_HOME)/scripts/abc_speed.script
set synth_abc_load_ff 3.898
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}

# floorplan, in um; tile columns repeat on the 1.728 um grid that the site and the M3, M5
# and M7 tracks share
set column_grid 1.728
set west_band 1.728
set tile_channel_min 10.0
set east_width 32.832
set edge_band 2.16
set core_margin 0.54
set spine_height 50.76
set tile_halo 0.54
set sram_halo_x 1.08
set sram_halo_y 0.54
set tap_distance 25

# power grid
set m7_width 0.544
set m7_spacing 0.544
set m7_offset 5.0
set mesh_width 1.6
set mesh_offset 1.0
set m8_pitch 5.4
set east_gap 0.6
set bump_pitch 50.0
set bump_size 16.0

# placement
set macro_orientations {R0 MX MY}
set place_density 0.55
set scan_enable scan_en
set scan_chains {clk_core {16 17 18 19} clk_reg {20}}
set scan_not_last {*.stage1$*}
set flow_free_cases {scan_en 0 test_mode 0}
set setup_margin 10

# routing
set min_routing_layer M2
set max_routing_layer M7

# ECO on the routed top
set eco_setup_floor 5
