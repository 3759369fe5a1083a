# Encoder tile power intent

upf_version 2.1

# Supply ports, the tile's M6 pins
create_supply_port VDD -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VSS -ports VSS
create_supply_set ss_tile -function {power VDD} -function {ground VSS}

# The whole tile is one domain
create_power_domain PD_TILE -include_scope -supply {primary ss_tile}

# Power states; the parent switches the rail, so the tile can be off
add_power_state -supply ss_tile \
  -state ON {-supply_expr {power == `{FULL_ON, 0.70} && ground == `{FULL_ON, 0.0}} -simstate NORMAL} \
  -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}} -simstate CORRUPT}
