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

![The placed top, run top-place-4](runs/top-place.png)

The placed top (run top-place-4): eight tiles in a north and a south row
around the spine, with the staging regfiles in the spine and the header cache
in the east block.

## Status

The design is **not signed off**. Both levels are placed at full size on their
planned floorplans and meet setup at SS after placement. The tile is routed to
GDS, and its whole sign-off run ends SIGNOFF OPEN: 26 checks pass, and one
register of the RTL comparison is open (`signoff/pending`). The top has not yet
been taken beyond placement, and flat timing and the scan-shift simulation
have not run.

Figures below come from the runs named, recorded in `runs/`. The routed tile
and its sign-off are from commit `4616516`. The placement and bench figures
are from commit `bd96147`, and the later commits change no logic that they
measure.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup after extraction, tile, SS / TT / FF | 0.888 ns, WNS 0 | +3.0 / +91.6 / +133.0 ps | tile-route-3 |
| Hold after extraction, tile, FF | 0 | +4.4 ps | tile-route-3 |
| Core clock, setup at SS after placement, tile | 0.888 ns, WNS 0 | +27.6 ps, TNS 0 | tile-place-3 |
| Core clock, setup at SS after placement, top | 0.888 ns, WNS 0 | +7.2 ps, TNS 0 | top-place-4 |
| Hold at SS after placement, tile and top | 0 | +29.8 ps, +49.2 ps | tile-place-3, top-place-4 |
| Throughput, top | 32 pixels per clock | 32.000 | `fbc_top_tb +test=workload` |
| Throughput, one tile | 4 pixels per clock | 4.000 | `fbc_tile_tb +test=workload` |
| Subblock transit, body ready high | 16 cycles | 16 | every `fbc_tile_tb` run |
| Credit from the tile | 12 cycles | 12 | every `fbc_tile_tb` run |
| SLVT share, tile and top | 35% of cells | 13.5%, 3.7% | tile-place-3, top-place-4 |
| Tile utilization on a 2:1 outline | 56% | 56.3%, 137.70 x 68.85 um | tile-place-1 |
| Channels between tiles | 12 um | 10.908 um | top-place-1 |
| Tile size, `ENTRIES` 4 to 7 | about 23,000 cells | 31,205 cells at `ENTRIES` = 4 | tile-synth-1 |
| Top size | about 17,000 cells | 37,166 cells | top-place-4 |
| Static IR drop, tile, VDD and VSS | 0.6% | 0.32%, 0.29% | tile-route-3 |
| Static IR drop, top | 1.8% | not run | |
| Tile DRC and LVS | clean | clean | tile-route-3 |
| Coverage, lines and branches | 90% | tile 100%, 100%; top 98.7%, 98.3% | CI |
| Sign-off in func, sleep and shift | SIGNOFF PASS | tile OPEN (rtl, one register); top not run | tile-route-3 |

Both sizes are above the requirements' estimates, and neither level is padded
or cut to meet them. The reasons are in the records tile-synth-1 and
top-place-1.

Closed so far:

* the specification, the interface and the review table (`doc/`)
* the bit-exact reference model with its unit tests, and the Murphi models of
  the lane protocol and the header-cache pipeline (`make model`)
* the RTL of both levels at full size, with `ENTRIES` set to 4 from the first
  synthesis
* both testbenches, passing on the RTL, with mutants in CI (tile 26 of 30 and
  20 of 20 control, top 27 of 30 and 20 of 20 control)
* the four-state power simulation (`scripts/power_sim.sh`), which passes six
  runs, including the 256x256 frame after a sleep and wake
* both floorplans, the bump map (`flow/top/bumps.csv`), both pin orders
  (`flow/tile/pin_order.txt`, `flow/top/south_pin_order.txt`) and the UPF
  (`upf/`, which no tool here reads)
* the tile routed to GDS from `make`, with its whole sign-off run (the routed
  tile is pictured in `runs/fbc_tile-layout.png`)

Open:

* the tile's one open register in the RTL comparison (`signoff/pending`):
  synthesis replaces an unreset register that always holds 1 by a constant
* the top's clock tree, routing, GDS, IR drop and sign-off run
* flat timing across the hierarchy (the tile's +4.4 ps of hold at FF may not
  cover the 4 to 6 ps that flat timing can lose), the scan shift simulation
  through every chain, and the RTL freeze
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
| `make fbc_tile-gds` | the tile to GDS |
| `make fbc_tile-signoff` | the whole sign-off of the routed tile |
| `scripts/run_bench.sh tile` or `top` | the benches in Verilator |
| `scripts/power_sim.sh` | the four-state power simulation in Icarus |
| `make model` | the Murphi models, outside CI |

Build results go to `build/`. The test command is `bash .ci/run`.
