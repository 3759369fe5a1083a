# Encoder tile sign-off

include = "signoff/fbc_tile.limits.toml"
design = "designs/fbc_tile.json"

[files]
synth = "build/fbc_tile/1_synth.v"
odb = "build/fbc_tile/6_final.odb"
gds = "build/fbc_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/fbc_tile_func.sdc"]

[[mode]]
name = "sleep"
sdc = ["flow/constraints/fbc_tile_sleep.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/fbc_tile_shift.sdc"]

# Tile share of each crossing path: 400 ps in on inputs and 350 ps out on
# outputs, the rest of 888 ps less 25 ps of uncertainty belongs to the top
[[timing.port]]
name = "*"
input_ns = [0.0, 0.463]
output_ns = [0.0, 0.513]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched into two chains after synthesis"
