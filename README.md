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

![The routed top, run top-eco-6](runs/top-eco-6-layout.png)

The routed top of run top-eco-6: eight tiles in a north and a south row
around the spine, with the staging regfiles in the spine and the header
cache in the east block.

## Status

The design is **not signed off**. The RTL was frozen at commit `69e24fb`
and changed twice since, each for a report or a failing test (specification,
section "RTL freeze").

The tile is signed off: release-4 (commit `9e31f92`, a clean-checkout
`make signoff` whose top did not finish within its session) ends SIGNOFF
PASS in `func`, `sleep` and `shift` (27 checks), and `signoff run
signoff/fbc_tile.toml --release` passes on it (28 checks), as on
release-3 (commit `8a4ed48`) before it.

The top's best routed database is top-eco-6: top-route-11's routed top
(commit `1e4b713`, release-3's tile and placement) taken through the ECO
stage of commit `0f0b678`, the final stage and the GDS. The ECO sizes by
`replace_cell`, since OpenROAD's `repair_timing` stopped on a segmentation
fault on the routed top, and routes only the 47 nets it changed with every
other wire held and checked unchanged. Its sign-off (run in two parts,
since the first was stopped for memory while another top was routing)
passes `slack` in `func`, `sleep` and `shift` at SS and FF (setup +6.7 ps,
hold +4.3 ps at FF), and `electrical`, `equiv`, `gatesim`, LVS, `ir`,
`power`, `rtl` and `mutants` among others. Flat timing passes in every
mode (setup +0.7 ps on the top's own paths, hold +2.3 ps into the tiles),
so the `fbc_top:slack` and `flat_timing` rows are gone from
`signoff/pending`. The clocks stay open on top-route-11's tree, which the
ECO leaves as it was: the port registers of both levels spread 80.0 ps at
SS and 50.4 ps at FF against 44.4 ps (`scripts/clock_skew.sh` on
top-eco-6). top-eco-6's whole sign-off in one run ends SIGNOFF FAIL with
27 checks passed (DRC, routing and levels among them), `clocks` open
(port registers 87.8 ps at SS, clock slew 80.4 ps at TT on 24 pins) and
`record` failing against release-2's recorded figures. The four-state
simulation on its final netlists passes all six runs.

top-eco-7 (commits `f10984f` and `e964ced`) adds clock corrections to the
ECO stage on the same routed top: seven slow clock leaves split, 111 tree
cells swapped in flavour to bring the port registers to their mean, 145
delay cells taken off paths that no longer need them. Its sign-off passes
the clock slew and the port registers at TT and FF, with one register of
4,549 left at 67.4 ps at SS (`clocks` 22 of 24 items), and
`clock_skew.sh` reads 56.2 / 49.1 ps; but its routed changes miss setup by
47.8 ps at lane 5's quad inputs and slew at 9 pins, so it is not the
reference.

top-route-12 (commits `a05ee39` and `0f0b678`) rebuilt the clock tree with
each trunk branch repeated past 75 um and the tree's wires repeated past
70 um, and spreads hold chains between driver and loads. On its global
routes the tile clock pins spread 29 ps west to east (top-route-11: 62 ps),
and its extracted top has TNS -3,294 ps on 92 endpoints (top-route-11:
-8,587 ps on 351) and hold -4.6 ps at FF (-12.6 ps). Its ECO met every
margin before routing (+5.0 / +3.5 ps), and its routing then stopped in
OpenROAD with a double free, because four cells on the nets to route had
no pin access to copy; so it has no final database yet.

release-4's top runs the flow of commit `9e31f92`, whose ECO stage
spreads its hold cells between driver and loads, moves a cell without a
pin-access class to the nearest sites with one (the cause of top-route-12's
routing crash), and runs a second time on its own routed result where the
first pass misses. Up to its detailed routing it comes close to
top-route-12, whose stages before the ECO it shares (on the global routes
before detailed routing: setup -185.6 ps and TNS -5,053 ps against
-185.1 ps and -4,656 ps, tile clock pins 408.5 to 437.2 ps in both). It was
routed with no router violation (113.2 min of detailed routing at 14
threads), and its extracted top misses setup by 135.9 ps at SS (TNS
-2,808.6 ps on 84 endpoints) and hold by 13.6 ps at FF. Its ECO stage met
every margin on its estimates (setup +4.0 ps, hold +5.1 ps at FF, 152 nets
to route), but one cell was left without a pin-access class, so the router
started its own pin access, the mode that crashed on top-route-12; that
routing was running when this README was written, so the stage's second
pass and the top's sign-off have not run on it.

Records: `runs/release-4.rst`, `runs/top-eco-7.rst`, `runs/top-eco-6.rst`, `runs/top-route-12.rst`,
`runs/top-route-11.rst`; layout `runs/top-eco-6-layout.png`.

Figures below come from release-4 (commit `9e31f92`) for the tile,
top-eco-6 (top-route-11's routed top through the ECO of commit `0f0b678`),
top-eco-7 (the same routed top through the ECO of commits `f10984f` and
`e964ced`) or top-route-11 (commit `1e4b713`, without an ECO) for the top's layout
and timing, as each row says, and release-2 (commit `ccf5104`, the last
clean-checkout run whose top reached GDS) where the row says so. The
bench figures come from the top's sign-off in release-2.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup after extraction, tile, SS / TT / FF | 0.888 ns, WNS 0 | +7.5 / +148.2 / +202.5 ps | release-4 |
| Hold after extraction, tile, FF | 0 | +7.2 ps | release-4 |
| Slew, tile, every mode and corner | 0.32 ns | 0.265 ns worst, 0 pins over | release-3 |
| Port registers, tile, against their mean at SS | 44 ps | 15.9 ps | release-4 |
| Core clock, setup after extraction, top, SS / hold at FF | 0.888 ns, WNS 0 | +6.7 ps (+5.8 ps in `sleep`) / +4.3 ps, every mode | top-eco-6 (sign-off) |
| Flat timing, top with tiles, setup at SS / hold at FF | WNS 0 | PASS in every mode: top's paths +0.7 / +4.3 ps; into the tiles +32.3 / +2.3 ps; out of them +64.5 / +5.9 ps; inside them +9.2 / +7.2 ps | top-eco-6 (`scripts/flat_timing.sh`) |
| Throughput, top | 32 pixels per clock | 32.000 on the workload, 17.562 in the worst order measured (pairs of tiles interleaved quad by quad at random), a miss | `fbc_top_tb +test=workload`, and that run changed to the order (specification, section "Source orders") |
| Throughput, one tile | 4 pixels per clock | 4.000 | `fbc_tile_tb +test=workload` |
| Subblock transit, body ready high | 16 cycles | 15 (workload), 16 (worst run) | every `fbc_tile_tb` run |
| Credit from the tile | 12 cycles | 12 | every `fbc_tile_tb` run |
| SLVT share, tile and top | 35% of cells | 13.5%, 4.6% | tile-place-3, top-cts-6 |
| Tile utilization on a 2:1 outline | 56% | 56.3%, 137.70 x 68.85 um | tile-place-1 |
| Channels between tiles | 12 um, plain | 10.908 um, no cells | release-2 (`make fbc_top-channels`) |
| Tile size, `ENTRIES` 4 to 7 | about 23,000 cells | 31,260 cells at `ENTRIES` = 4 | release-2 |
| Top size | about 17,000 cells | 42,002 cells | release-2 |
| Top power at SS, peak load | | 184.3 mW | release-2 |
| Static IR drop, tile, VDD and VSS | 0.6% | 0.34%, 0.26% | release-3 (release-4: 0.34% worst) |
| Static IR drop, top, VDD / VDD_SW / VSS | 1.8% | 1.30%, 1.71%, 1.74% | top-eco-6 |
| Static IR drop, both levels added, VDD_SW / VSS | 2.4% | 2.05%, 2.00% | top-eco-6 with release-3's tile |
| DRC and LVS, tile and top | clean | clean | release-2 |
| Tile power at SS, workload | | 13.40 mW | release-4 |
| Coverage, lines and branches | 90% | tile 100%, 100%; top 99.4%, 99.1% | CI on commit `527a5d0` (tile), release-2 (top) |
| Mutants caught, all and control | 85% and 70% | tile 27 of 30 and 20 of 20, top 28 of 30 and 20 of 20; the five survivors are argued equivalent (specification, section "Surviving mutants") | CI on commit `527a5d0` (tile), release-2 (top) |
| Port registers, top, against their mean at SS / TT / FF | 44 ps | 87.8 / 76.9 / 67.4 ps (659 of 4,549 over at SS); with the ECO's clock corrections 67.4 ps at SS on one register, TT and FF pass | top-eco-6; top-eco-7 (sign-off) |
| Clock slew, top, TT | 60 ps | 80.4 ps on 24 pins; passes with the ECO's clock corrections | top-eco-6; top-eco-7 (sign-off) |
| Port registers of both levels together, SS / FF | 44 ps | 80.0 / 50.4 ps (top-eco-6); 56.2 / 49.1 ps (top-eco-7) | `scripts/clock_skew.sh` |
| Sign-off in func, sleep and shift | SIGNOFF PASS | tile PASS (release-4 and release-3, and `--release` PASS on both); top not signed off: on top-eco-6 27 checks pass, `slack`, `electrical`, DRC, LVS and `levels` among them, `clocks` is open and `record` fails against release-2's figures; on top-eco-7 `clocks` has 22 of 24 items and `slack` and `electrical` fail | release-4, top-eco-6, top-eco-7 |
| Outline, tile / top | 9,500 / 120,000 um2 | 9,480.6 / 119,154 um2 | release-2 |
| Power intent on the final databases (`make upf-check`) | every tile output clamped, every cell on its rail | PASS, 894,251 checks | top-route-11 (no ECO) |
| Four-state power simulation on the final netlists (`make power-sim-netlist`) | no top output unknown | PASS, 6 runs | top-eco-6 |
| Scan shift through every chain (`scripts/scan_shift.sh`) | every chain | PASS, 21 chains, Verilator and four-state Icarus | top-eco-6 |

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
  (`make upf-check`), which passes on top-route-11's final databases: every tile output reaches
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

Open:

* the top's clocks: on top-route-11's tree, which top-eco-6 keeps, the
  top's port registers spread up to 87.8 ps from their mean at SS against
  44.4 ps and the clock slew is 80.4 ps at TT on 24 pins; across both
  levels the port registers spread 80.0 ps at SS. top-eco-7's clock
  corrections leave one register at 67.4 ps at SS, and 56.2 ps across
  both levels. top-route-12 repeats the
  trunk and the tree's long wires, and its tile clock pins spread 29 ps on
  the global routes against 62 ps, but a variant with the same trunk
  (top-cts-23) read 70 ps, so the trunk's routes in the spine still decide
  the tiles' arrival; the clock nets are not yet routed ahead of the
  signal nets
* top-eco-7's routed changes: setup -47.8 ps at lane 5's quad inputs and
  slew up to 0.537 ns at 9 pins, where the ECO's hold repair put delay
  cells beside their loads; commit `f5b414c` spreads them as the routing
  stage does and runs the stage again on its own routes where it misses,
  but no top has reached that stage yet
* top-route-12's ECO: OpenROAD's router, when it finds pin access itself on
  a database with held wiring, ends in a corrupted heap after 0 violations;
  commit `f5b414c` moves each cell without a pin-access class to the
  nearest sites with one (tried on a routed tile, where a new cell moved
  one site and took a class), but on release-4's top one cell was still
  left without a class, for a cause not yet traced
* input port paths lose about 70 ps to the 5% derates at the top's 700 ps
  insertion delay (top-route-12: `hdr_ready` -151.9 ps before the ECO,
  through a hold cell on the input's shared net); the ECO's swaps and
  sizing closed them on top-eco-6, and on top-route-12 ahead of its routing
* a release: `signoff run --release` passes on the tile (release-3,
  release-4) and has not run on the top, which is not signed off
* a clean-checkout `make signoff` that completes within one session: at
  release-3's pace it needs eight hours or more (records release-3 and
  release-4; release-4's top reached its ECO stage after five hours)
* the flow is not repeatable across machines: the tile of release-3 differs
  from release-2's (setup +9.2 against +16.3 ps) with identical inputs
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
| `bash .ci/run` | the landing checks (`make ci`): model tests, the power simulation, both benches with coverage and mutants, the tile flow through placement with its floorplan and SLVT checks, early sign-off of both levels |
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
