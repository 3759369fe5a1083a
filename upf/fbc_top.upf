# Bugleweed-FBC top power intent

upf_version 2.1

# Supply ports: the always-on rail, the tiles' switched rail and the common ground.
# The SoC switches VDD_SW off the block, so no switch cell is described here.
create_supply_port VDD -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS
create_supply_set ss_aon -function {power VDD} -function {ground VSS}
create_supply_set ss_switched -function {power VDD_SW} -function {ground VSS}

# Always-on domain: lanes, staging SRAMs, header cache, registers, sequencer, clamps and clock gates
create_power_domain PD_AON -include_scope -supply {primary ss_aon}

# Supply states
add_power_state -supply ss_aon \
  -state ON {-supply_expr {power == `{FULL_ON, 0.70} && ground == `{FULL_ON, 0.0}} -simstate NORMAL}
add_power_state -supply ss_switched \
  -state ON {-supply_expr {power == `{FULL_ON, 0.70} && ground == `{FULL_ON, 0.0}} -simstate NORMAL} \
  -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}} -simstate CORRUPT}

# Block states: running, and tiles off between frames
add_power_state -domain PD_AON \
  -state RUN {-logic_expr {ss_aon == ON && ss_switched == ON}} \
  -state TILES_OFF {-logic_expr {ss_aon == ON && ss_switched == OFF}}

# Tiles: each brings its own domain on the switched rail
for {set lane 0} {$lane < 8} {incr lane} {
  set tile "g_lane\[$lane\]/u_tile"
  load_upf upf/fbc_tile.upf -scope $tile
  connect_supply_net VDD_SW -ports $tile/VDD
  connect_supply_net VSS -ports $tile/VSS
  associate_supply_set ss_switched -handle $tile/ss_tile

  # Every tile output, scan outputs included, is held at 0 by the top's own clamps while
  # that lane's clamp_enable bit is high. The clamps are the AND gates of fbc_clamp in the RTL, on the
  # always-on rail beside the tile, so this strategy describes them and nothing is inserted.
  # test_mode holds them open for scan shift.
  set_isolation iso_tile_out -domain $tile/PD_TILE \
    -applies_to outputs \
    -clamp_value 0 \
    -isolation_supply ss_aon \
    -isolation_signal "clamp_enable\[$lane\]" \
    -isolation_sense high \
    -location parent

  # Both rails are at the same voltage
  set_level_shifter no_shift_tile -domain $tile/PD_TILE -applies_to both -no_shift
}
