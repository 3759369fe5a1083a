# Bugleweed-FBC top sign-off

include = ["signoff/fbc_top.limits.toml", "flow/top/power_sources.toml"]
design = "designs/fbc_top.json"
patience = 4

[files]
synth = "build/fbc_top/1_synth.v"
odb = "build/fbc_top/6_final.odb"
gds = "build/fbc_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/fbc_top_func.sdc"]

[[mode]]
name = "sleep"
sdc = ["flow/constraints/fbc_top_sleep.sdc", "flow/constraints/fbc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/fbc_top_shift.sdc"]

# Hardened tile, timed by its views from the routed tile
[[macro]]
name = "fbc_tile"
lef = "build/fbc_tile/views/fbc_tile.lef"
gds = "build/fbc_tile/6_final.gds"
lib = { slow = "build/fbc_tile/views/fbc_tile_SS.lib", typical = "build/fbc_tile/views/fbc_tile_TT.lib", fast = "build/fbc_tile/views/fbc_tile_FF.lib" }

# SRAMs: run-time Liberty copies without internal power, and the project's own models
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/kit/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "build/kit/fakeram_256x128.lib" }
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x21"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x21.lef"
lib = { typical = "build/kit/fakeram7_64x21.lib" }
model = ["tb/models/fakeram7_64x21.v"]

# Power handshake from the SoC
[[crossing]]
scheme = "synchroniser"
from = ["pwr_sleep_req", "pwr_good"]
reason = "outside pins of the power handshake, each into its own two-flop synchronizer on the core clock"

# Resets, each sampled by two flops on its own clock
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func", "sleep"]
reason = "asynchronous assertion at the pin, released through fbc_rst_sync in its own domain"

# Register port: request and acknowledge through synchronizers, held access and read data qualified by them
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_cdc.cross_request", "u_reg_cdc.cross_acknowledge"]
reason = "level request and acknowledge of the four-phase crossing, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_cdc.hold_write", "u_reg_cdc.hold_address", "u_reg_cdc.hold_write_data", "u_reg_cdc.hold_read_data"]
reason = "held while the request or acknowledge that qualifies them crosses, and read only after it is synchronized"

# Sequencer outputs to the power handshake pins
[[crossing]]
scheme = "synchroniser"
from = ["u_pwr_seq.sleep_acknowledge", "u_pwr_seq.off_request"]
reason = "sequencer states, each into a two-flop synchronizer on the register clock that rst_reg_n does not reset"

# No writable register field lies above bit 15
[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the interface places no writable field above bit 15, so a write uses reg_wdata[15:0] alone"

# Scan flops and chains come after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and the top's five chains are stitched after synthesis"
