# Bugleweed-FBC

Bugleweed-FBC is a lossless framebuffer compression encoder for a mobile GPU's
render-output path, in ASAP7 at 1.125 GHz. Eight render-output slices each send
one 2x2 RGBA8 quad per cycle. The always-on top, `fbc_top`, stages the quads in
sixteen two-port regfiles and replays 4x4 subblocks to eight encoder tiles,
`fbc_tile`, a hardened partition on a switched rail. Each tile applies the
reversible YCoCg-R transform, keeps only the non-zero residual bit planes of
each channel, falls back to raw where coding saves nothing, and packs the result
into 128-bit body beats. A header cache merges the tile headers into 64-byte
lines. The block sustains 32 pixels per clock.

![The placed top, run top-place-5](runs/top-place.png)

The placed top (run top-place-5): eight tiles in a north and a south row
around the spine, with the staging regfiles in the spine and the header cache
in the east block.

## Status

The design is **not signed off**, and the RTL is not frozen. The tile is
routed to GDS from `make`, and its whole sign-off run ends SIGNOFF OPEN: 26
checks pass, and slew at SS (114 pins up to 0.372 ns against 0.32 ns) is
listed in `signoff/pending`. The top is placed and has a balanced clock tree,
but its first global route overflowed over the south tiles (179,539
overflows, run top-route-1), so the top has no detailed routing, GDS, IR-drop
or whole sign-off run, and flat timing has not run. The top's early sign-off
on its clock-tree database passes every check that it makes (lock,
placement, SDC, constraints and exceptions).

Figures below come from the runs named, recorded in `runs/`. The routed tile
and its sign-off are from commit `acaa541`, the top's placement and clock
tree from commit `41045b7`, and the bench figures from commit `d29f474`.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup after extraction, tile, SS / TT / FF | 0.888 ns, WNS 0 | +9.9 / +145.5 / +202.8 ps | tile-route-7 |
| Hold after extraction, tile, FF | 0 | +7.0 ps | tile-route-7 |
| Core clock, setup at SS, top, after the clock tree | 0.888 ns, WNS 0 | -110.1 ps, 3,582 endpoints | top-cts-6 |
| Clock spread, top's core-clock flops at SS (5th to 95th percentile) | port registers within 44 ps of the mean | 689 to 714 ps | top-cts-6 |
| Throughput, top | 32 pixels per clock | 32.000 | `fbc_top_tb +test=workload` |
| Throughput, one tile | 4 pixels per clock | 4.000 | `fbc_tile_tb +test=workload` |
| Subblock transit, body ready high | 16 cycles | 16 | every `fbc_tile_tb` run |
| Credit from the tile | 12 cycles | 12 | every `fbc_tile_tb` run |
| SLVT share, tile and top | 35% of cells | 13.5%, 4.6% | tile-place-3, top-cts-6 |
| Tile utilization on a 2:1 outline | 56% | 56.3%, 137.70 x 68.85 um | tile-place-1 |
| Channels between tiles | 12 um, plain | 10.908 um, no cells | top-cts-6 (`scripts/check_channels.py`) |
| Tile size, `ENTRIES` 4 to 7 | about 23,000 cells | 31,260 cells at `ENTRIES` = 4 | tile-route-7 |
| Top size | about 17,000 cells | 46,456 cells | top-place-5 |
| Static IR drop, tile, VDD and VSS | 0.6% | 0.34%, 0.27% | tile-route-7 |
| Static IR drop, top | 1.8% | not run | |
| Tile DRC and LVS | clean | clean | tile-route-7 |
| Coverage, lines and branches | 90% | tile 100%, 100%; top 99.3%, 99.1% | CI on commit `6263df1` |
| Mutants caught, all and control | 85% and 70% | tile 27 of 30 and 20 of 20, top 28 of 30 and 20 of 20 | CI on commit `6263df1` |
| Sign-off in func, sleep and shift | SIGNOFF PASS | tile OPEN (slew at SS, 114 pins, in `signoff/pending`); top not run | tile-route-7 |

Both sizes are above the requirements' estimates, and neither level is padded
or cut to meet them. The reasons are in the records tile-synth-1,
top-place-1 and top-route-1 (the lane slices' hold muxes added 9,290 cells to
the top).

Closed so far:

* the specification, the interface and the review table (`doc/`)
* the bit-exact reference model with its unit tests, and the Murphi models of
  the lane protocol and the header-cache pipeline (`make model`)
* the RTL of both levels at full size, with `ENTRIES` set to 4 from the first
  synthesis
* both testbenches, passing on the RTL, with mutants and coverage in CI
* the four-state power simulation (`scripts/power_sim.sh`), which passes six
  runs, including the 256x256 frame after a sleep and wake
* both floorplans, the bump map (`flow/top/bumps.csv`), both pin orders
  (`flow/tile/pin_order.txt`, `flow/top/south_pin_order.txt`, written out
  and compared by `scripts/pin_orders.py`) and the UPF (`upf/`, which no tool
  here reads)
* the tile routed to GDS from `make`, with its whole sign-off run (the routed
  tile is pictured in `runs/fbc_tile-layout.png`)
* the top's clock tree: the tile pins lead the flops by the tile's own
  insertion delay, and a balancing step brings 90% of the flops within 25 ps
* the scan shift simulation (`scripts/scan_shift.sh`): every chain of the
  routed tile (tile-route-7) and of the top's clock-tree netlist passes, with
  `pwr_off_req` low throughout
* own checks of the channels, both pin orders and the SLVT share

Open:

* the tile's slew at SS: 114 loads of nets that a fanout limit split with
  BUFx2 buffers sized on global-route estimates (record tile-route-4)
* the top's global routing: hold repair put 4,685 buffers on the crossbar
  inputs at their ports, and legalization moved them to rows far from the
  south edge, so the port nets run along the edge band and up the channels
  instead of over the tiles on M7 (record top-route-1); then the top's
  detailed routing, GDS, IR drop and whole sign-off run, flat timing and the
  cross-level clock check (`signoff/pending`)
* the crossbar inputs: `quadL_valid` selects 160 hold muxes in its slice after
  a 400 ps input delay and misses setup by 110 ps after the clock tree; a
  register stage at the pins is the likely fix, and with it the slices' clock
  gates could take back the port terms and the 9,290 cells of hold muxes
* the RTL freeze, after that change
* pairs of tiles interleaved quad by quad reach 30.6 pixels per clock, because
  a slot is released only after its sixteenth subblock is read (the
  specification lists the source orders that hold 32)

## Using it

You need the installed `signoff` command, which is the project's sign-off,
and OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout
and Python 3 with pytest. `make model` installs rumur for the Murphi models.
The flow reads the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing checks (`make ci`): model tests, the power simulation, both benches with coverage and mutants, the tile flow through placement with its floorplan and SLVT checks, early sign-off of both levels |
| `make fbc_tile-place`, `make fbc_top-place` | a level through placement |
| `make fbc_tile-gds`, `make fbc_top-gds` | a level to GDS |
| `make fbc_tile-signoff`, `make fbc_top-signoff` | the whole sign-off of a routed level |
| `make scan-shift`, `make flat-timing`, `make clock-skew`, `make fbc_top-channels` | the project's own checks on the final databases |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, SDC, UPF, bump map and pin orders under `build/handoff` |
| `make signoff` | every level to GDS, the sign-off command on each and the own checks, outside CI |
| `scripts/run_bench.sh tile` or `top` | the benches in Verilator |
| `scripts/power_sim.sh` | the four-state power simulation in Icarus |
| `make model` | the Murphi models, outside CI |

Build results go to `build/`. The test command is `bash .ci/run`.
