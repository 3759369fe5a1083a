# Bugleweed-FBC

Bugleweed-FBC is a lossless framebuffer compression encoder for a mobile GPU's
render-output path, in ASAP7 at 1.125 GHz. Eight render-output slices each send
one 2x2 RGBA8 quad per cycle. The always-on top, `fbc_top`, stages the quads in
sixteen two-port regfiles and replays 4x4 subblocks to eight encoder tiles,
`fbc_tile`, a hardened partition on a switched rail. Each tile applies the
reversible YCoCg-R transform, keeps only the non-zero residual bit planes of
each channel, falls back to raw where coding saves nothing, and packs the result
into 128-bit body beats. A header cache merges the tile headers into 64-byte
lines. The block sustains 32 pixels per clock when every lane sends its tiles
one after another or interleaves them by subblock, and falls to about 17.6 in
the worst order measured (see the table below).

![The routed top, run release-6](runs/release-6-top-layout.png)

The routed top of run release-6: eight tiles in a north and a south row
around the spine, with the staging regfiles in the spine and the header
cache in the east block.

## Status

Both levels end SIGNOFF PASS on release-6. The RTL was frozen at commit `69e24fb` and changed four times since, each
for a report or a failing test (specification, section "RTL freeze"). The
last change (commit `219d86b`) takes the core reset off the register port's
request synchronizer and acknowledge on the core side, so that an access
that the core performed before a core reset is not performed again after
it. The top bench's `regrace` run fails without it, and `make
fbc_top-crossing` runs it in CI with the bench's checks inside the crossing.

The reference for both levels is release-6, a `make signoff` of commits
`219d86b` to `36e8821` with the tile's build folder taken over from
release-5, whose tile inputs are the same (record `runs/release-6.rst`,
layout `runs/release-6-top-layout.png`). The tile ends SIGNOFF PASS in
`func`, `sleep` and `shift` (27 checks), and `signoff run
signoff/fbc_tile.toml --release` passes on it (28 checks). The top was laid
out again from synthesis, routed with no router violation, and repaired by
the ECO stage in two passes on its routed and extracted database. Its
sign-off passes every timing, clock, electrical, DRC, LVS, equivalence,
gate-level and drop item (28 checks): setup +10.7 ps at SS, hold +3.2 ps at
FF, port registers within 35.2 ps of their mean at SS against 44.4 ps, clock
slew 47.9 ps at TT. It ended SIGNOFF FAIL only because the pending row for
release-5's setup miss was no longer needed; commit `36e8821` removes the
row. `signoff run signoff/fbc_top.toml --release` then ended SIGNOFF
PASS on the same databases (30 checks), so both levels are signed off. Two
of the project's own checks still fail on release-6, flat timing and the
clocks across both levels (see "Open" below). Rows of the table below that release-6 did not
measure name the older run that did, each with its record in `runs/`.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup after extraction, tile, SS / TT / FF | 0.888 ns, WNS 0 | +17.3 / +147.2 / +201.6 ps | release-5 |
| Hold after extraction, tile, FF | 0 | +8.3 ps | release-5 |
| Slew, tile, every mode and corner | 0.32 ns | 0.265 ns worst, 0 pins over | release-3 |
| Port registers, tile, against their mean at SS | 44 ps | 13.9 ps | release-5 |
| Core clock, setup after extraction, top, SS / hold at FF | 0.888 ns, WNS 0 | +10.7 ps in `func`, +5.7 ps in `sleep` / +3.2 ps | release-6 (sign-off) |
| Flat timing, top with tiles, setup at SS / hold at FF | WNS 0 | FAIL in `func` and `sleep`: into the tiles -42.3 ps on 18 endpoints (lane 1's tile reset) / +10.9 ps, a miss; top's paths +4.2 / +3.2 ps; out of the tiles +102.5 / +18.2 ps; inside them +17.3 / +8.5 ps; `shift` passes | release-6 (`scripts/flat_timing.sh`) |
| Throughput, top | 32 pixels per clock | 32.000 on the workload, 17.562 in the worst order measured (pairs of tiles interleaved quad by quad at random), a miss | `fbc_top_tb +test=workload`, and that run changed to the order (specification, section "Source orders") |
| Throughput, one tile | 4 pixels per clock | 4.000 | `fbc_tile_tb +test=workload` |
| Subblock transit, body ready high | 16 cycles | 15 (workload), 16 (worst run) | every `fbc_tile_tb` run |
| Credit from the tile | 12 cycles | 12 | every `fbc_tile_tb` run |
| SLVT share, tile and top | 35% of cells | 13.5%, 4.6% | tile-place-3, top-cts-6 |
| Tile utilization on a 2:1 outline | 56% | 56.3%, 137.70 x 68.85 um | tile-place-1 |
| Channels between tiles | 12 um, plain | 10.908 um, no cell but taps, fillers and decaps | release-6 (`make fbc_top-channels`) |
| Tile size, `ENTRIES` 4 to 7 | about 23,000 cells | 31,260 cells at `ENTRIES` = 4 | release-2 |
| Top size | about 17,000 cells | 42,002 cells | release-2 |
| Top power at SS, peak load | | 184.7 mW | release-6 |
| Static IR drop, tile, VDD and VSS | 0.6% | 0.34%, 0.26% | release-3 (release-4: 0.34% worst) |
| Static IR drop, top, VDD / VDD_SW / VSS | 1.8% | 1.31%, 1.71%, 1.74% | release-6 |
| Static IR drop, both levels added, VDD_SW / VSS | 2.4% | 2.05%, 2.00% | top-eco-6 with release-3's tile |
| DRC and LVS, tile and top | clean | clean | release-5 (tile), release-6 (top) |
| Tile power at SS, workload | | 13.40 mW | release-5 |
| Coverage, lines and branches | 90% | tile 100%, 100%; top 99.4%, 99.1% | CI on commit `527a5d0` (tile), release-6 (top) |
| Mutants caught, all and control | 85% and 70% | tile 27 of 30 and 20 of 20, top 28 of 30 and 20 of 20; the five survivors are argued equivalent (specification, section "Surviving mutants") | CI on commit `527a5d0` (tile), release-6 (top) |
| Port registers, top, against their mean at SS / TT / FF | 44 ps | 35.2 / 27.2 / 28.6 ps, 0 of 4,550 over | release-6 (sign-off) |
| Clock slew, top, TT | 60 ps | 47.9 ps, 0 pins over | release-6 (sign-off) |
| Port registers of both levels together, SS / FF | 44 ps | 54.2 / 27.6 ps, a miss at SS | release-6 (`scripts/clock_skew.sh`) |
| Sign-off in func, sleep and shift | SIGNOFF PASS | tile PASS (release-6, release-5, release-4 and release-3, and `--release` PASS on each); top: 28 checks pass on release-6, and `slack` failed only on its stale pending row, since removed; `signoff run --release` PASS on release-6 (30 checks) | release-6 |
| Outline, tile / top | 9,500 / 120,000 um2 | 9,480.6 / 119,154 um2 | release-2 |
| Power intent on the final databases (`make upf-check`) | every tile output clamped, every cell on its rail | PASS, 896,956 checks | release-6 |
| Four-state power simulation on the final netlists (`make power-sim-netlist`) | no top output unknown | PASS, 6 runs | release-6 |
| Scan shift through every chain (`scripts/scan_shift.sh`) | every chain | PASS, 21 chains, Verilator and four-state Icarus | release-6 |

Both sizes are above the requirements' estimates, and neither level is padded
or cut to meet them. The reasons are in the record tile-synth-1 and in the
specification, section "Sizes".

Closed so far:

* the specification, the interface and the review table (`doc/`), and the
  integration notes for the chip team (`doc/integration.rst`)
* the bit-exact reference model with its unit tests, and the Murphi models of
  the lane protocol and the header-cache pipeline (`make model`)
* the RTL of both levels at full size, with `ENTRIES` set to 4 from the first
  synthesis
* both testbenches, passing on the RTL, with mutants and coverage in CI; the
  top bench checks the sleep drain with a lane as the last to empty
  (`+test=drain_lanes_last`)
* the four-state power simulation on the RTL (`scripts/power_sim.sh`), which
  passes six runs, including the 256x256 frame after a sleep and wake
* both floorplans, the bump map (`flow/top/bumps.csv`), both pin orders
  (`flow/tile/pin_order.txt`, `flow/top/south_pin_order.txt`, written out
  and compared by `scripts/pin_orders.py`) and the UPF (`upf/`)
* the power intent held to the final databases by `scripts/check_upf.py`
  (`make upf-check`), which passes on release-6's final databases: every tile output reaches
  the top through its clamp alone, each lane's clamps on their own enable
  flop. No sign-off tool reads the UPF: the `signoff` command does not take
  it, and OpenROAD's `read_upf` does not know its supply commands, so this
  script is what holds it to the databases
* the tile, routed to GDS from `make` and signed off (pictured in
  `runs/fbc_tile-layout.png`)
* the top's ECO stage on the routed and extracted database: flavour swaps,
  sizing by `replace_cell` and hold repair, then routing of the changed
  nets alone with every other wire held and checked unchanged (top-eco-6:
  setup and hold met in sign-off, flat timing passes)
* the top's port registers: no port signal reaches a clock gate or a data
  select (the quad input registers and the body and header rings)
* the power sequencer's counter path: each lane's empty flag is registered
  again beside the sequencer before the flags are combined (RTL change for
  record top-route-4's -69.5 ps)
* the scan shift simulation (`scripts/scan_shift.sh`), passing on the
  signed-off tile (release-2, two chains of 3,665 and 3,664 flops) and, on
  the top, passing on top-route-6's final netlist (21 chains through all
  eight tiles, in Verilator and in four-state Icarus)
* the tile scan outputs held low outside test mode (RTL change for the
  four-state simulation on the final netlists, which now passes)
* the top routed to GDS with no router violation from a clean checkout, with
  its static drop within 1.8% on every rail
* own checks of the channels, both pin orders and the SLVT share
* `make handoff`: GDS, LEF, Liberty of the top at SS, TT and FF, netlists,
  SPEF, SDC of each mode, UPF, bump map and both pin orders of both levels
* `make signoff` from a clean checkout rebuilds both levels and runs every
  check (release-2: tile SIGNOFF PASS, top SIGNOFF FAIL)
* the top's ECO stage on its routed database, as run in release-6: routing
  in rounds, each in its own OpenROAD session, where the router leaves a
  violation; a clock leaf split at most once; setup sizing under the
  stage's 10 ps margin, and a second pass where the first leaves setup
  under 5 ps; spread
  hold cells, a second pass on its own routed and extracted result, cells
  without a pin-access class moved to a site with one or named (release-5:
  none left, so the router never computes its own pin access, which had
  ended in a corrupted heap on top-route-12), and held nets over the M2
  pins of changed cells routed again

Open:

* flat timing of release-6 (both netlists, every tile in place) misses
  setup into the tiles by 42.3 ps at SS on 18 endpoints, which the
  sign-off with the tile views passes: the ten reported run from lane 1's
  `tile_rst_n` register, whose net runs 328 um from its last buffer to the
  tile's pin and reaches the first cell inside the tile over 186.3 ps of
  wire with a 559.9 ps edge. The top's sign-off sees that edge at the pin,
  but the tile's view gives the pin one setup figure (30.8 ps at SS) that
  does not depend on the edge, and no transition limit
* edges over the kit's 320 ps transition limit reach cells inside the
  tiles, which neither level's sign-off checks, since the tile's views
  carry no limit on their inputs: read with the tile's SS view on the
  top's sign-off parasitics at SS (release-6, a scratch run of OpenSTA not
  kept in the repository), 12 of the 1,352 tile input pins exceed it, up
  to 724.8 ps at tile 0's `scan_in[0]` (ten scan inputs, lane 1's `rst_n`
  and lane 0's `hdr_gnt`)
* the clocks across both levels (`scripts/clock_skew.sh`): on release-6 the
  port registers of both levels lie within 54.2 ps of their mean at SS
  against 44.4 ps (27.6 ps at FF), and the tile clock pins still trail west
  to east on the top's global routes
* input port paths lose about 70 ps to the 5% derates at the top's 700 ps
  insertion delay (top-route-12: `hdr_ready` -151.9 ps before the ECO,
  through a hold cell on the input's shared net); the ECO's swaps and
  sizing closed them on top-eco-6, and on top-route-12 ahead of its routing
* a `make signoff` that completes within one session: on release-6's
  machine the top reached its sign-off in about three and a half hours,
  with restarts for three ECO fixes, and the own checks run one after
  another after it
* the flow is not repeatable across machines: with identical inputs the
  tile of release-3 differs from release-2's (setup +9.2 against +16.3 ps)
  and release-5's from release-4's (+17.3 against +7.5 ps, 67 um more wire)
* pairs of tiles interleaved quad by quad at random reach about 17.6 pixels
  per clock (17.562 and 17.833), and in subblock order 30.567, which misses
  the required 32 because a slot is released only after its sixteenth
  subblock is read (the specification lists the source orders that hold 32)

## Using it

You need the installed `signoff` command, which is the project's sign-off,
and OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout
and Python 3 with pytest. `make model` installs rumur for the Murphi models.
The flow reads the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing checks (`make ci`): model tests, the power simulation, both benches with coverage and mutants, the register-crossing race with the bench's checks inside `fbc_reg_cdc` (`make fbc_top-crossing`), the tile flow through placement with its floorplan and SLVT checks, early sign-off of both levels |
| `make fbc_tile-place`, `make fbc_top-place` | a level through placement |
| `make fbc_tile-gds`, `make fbc_top-gds` | a level to GDS |
| `make fbc_tile-signoff`, `make fbc_top-signoff` | the whole sign-off of a routed level |
| `make scan-shift`, `make flat-timing`, `make clock-skew`, `make fbc_top-channels`, `make upf-check`, `make power-sim-netlist` | the project's own checks on the final databases |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, SDC, UPF, bump map and pin orders under `build/handoff` |
| `make signoff` | every level to GDS, the sign-off command on each and the own checks, outside CI |
| `scripts/run_bench.sh tile` or `top` | the benches in Verilator |
| `scripts/power_sim.sh` | the four-state power simulation in Icarus |
| `make model` | the Murphi models, outside CI |

Build results go to `build/`. The test command is `bash .ci/run`.

## Hand-off views

`make handoff` writes the views of both levels from the routed databases into
`build/handoff/fbc_top` and `build/handoff/fbc_tile`, and stops on any missing
input:

* GDS (`fbc_top.gds` with the tile's layout in place, `fbc_tile.gds`), with
  the SRAMs as black boxes
* abstracts (`fbc_top.lef`, `fbc_tile.lef`)
* Liberty of each level at SS, TT and FF in the `func` mode, one corner an
  OpenROAD session (`fbc_top_SS.lib` and so on)
* routed netlists (`fbc_top.v`, `fbc_tile.v`)
* SPEF, one a level: the ASAP7 kit has a single extraction rule set, so the
  same parasitics serve SS, TT and FF
* SDC of `func`, `sleep` and `shift` for each level
* UPF (`fbc_top.upf`, `fbc_tile.upf`)
* bump map and IR feed points (`fbc_top_bumps.csv`, `fbc_top_bump_feeds.toml`)
* both pin orders, checked against the committed orders

The views come from the routed databases in the build. In release-2 they were
built from that run's tile and top, with the grid and bump map of the
committed flow. The integration notes (`doc/integration.rst`) explain
how to use them.
