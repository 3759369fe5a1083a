# Encoder tile settings

set design fbc_tile
set sdc flow/constraints/fbc_tile_func.sdc

# synthesis
set synth_vt {R L SL}
set synth_period_ps 888
set synth_abc_script $::env(FLOW_HOME)/scripts/abc_speed.script
# Load each ABC output with four buffer inputs
set synth_abc_load_ff 3.898
# Keep out thin cells, scan flops, clock gates and DFFHQx4, which has no scan twin
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}

# floorplan
set utilization 0.56
set aspect_ratio 2.0
set core_margin 1.08
# Tap every 25 um, within the kit's 30 um from any cell
set tap_distance 25
set pin_script flow/tile/pins.py
set pin_edge south
set pin_layers {M5 M3}
set pin_order flow/tile/pin_order.txt
set pin_edge_margin 2.16
set macro_orientations {}

# power grid
set pdn_script flow/tile/pdn.tcl
set supply_pin_layer M6

# placement
set place_density 0.66
set scan_chains 2
set scan_enable scan_en
set scan_not_last {}
set max_placed_utilization 0.66
# Leave scan_en free while buffering and hold repair, held at 0 elsewhere
set flow_free_cases {scan_en 0}

# routing
set min_routing_layer M2
set max_routing_layer M6
