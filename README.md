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

![The routed top, run top-route-5](runs/fbc_top-layout.png)

The routed top (run top-route-5): eight tiles in a north and a south row
around the spine, with the staging regfiles in the spine and the header cache
in the east block.

## Status

The design is **not signed off**. The RTL is frozen at commit `69e24fb`
(specification, section "RTL freeze"). The tile is signed off: its whole
sign-off run on tile-route-10 ends SIGNOFF PASS in `func`, `sleep` and
`shift` (28 checks).

The top is routed to GDS with no violation left by the detailed router and
732,542 um of wire (top-route-5, commit `bb0b579`). Its latest whole sign-off
run, on that database with the corrected sleep constraints of commit
`346690a`, ends SIGNOFF OPEN: 25 checks pass, DRC, LVS, routing, the
constraints in every mode, equivalence, the RTL comparison, gate-level
simulation, crossings, the grid, power, mutants and coverage among them, and
4 stay open, each listed in `signoff/pending` with its figure and cause:

* slack: setup -50.1 ps at SS and hold -46.5 ps at FF, because the clock
  tree was balanced and hold repaired on placement estimates while the routed
  clock nets arrive otherwise
* clocks: a clock slew of 175.8 ps at TT on 200 pins, on ten leaves whose
  sinks the tree builder spread over 96 to 167 um, and port registers up to
  45.2 ps from their mean against 44.4 ps
* electrical: slew of 0.436 ns on the header lines into the east block
* ir: a static drop of 2.72% / 1.91% / 2.32% on VDD, VDD_SW and VSS against
  1.8%

An ECO stage that repaired the routed top on its extracted wires was tried
and withdrawn (record top-eco): the repair met its margins, but routing only
the touched nets diverged, and routing every net again moved the clock and
left setup at -78.9 ps. Flat timing ran on the routed top with every tile in
place (setup -81.0 ps, hold -46.5 ps, both on the top's own paths). The tile
rebuilt from a clean checkout by `make signoff` (release-1) ends SIGNOFF
PASS.

Figures below come from the runs named, recorded in `runs/`. The signed-off
tile is from commit `5f49c4c`, the top's clock tree and routing from commit
`bb0b579` (top-route-5), its sign-off verdict from commit `346690a`, and the
bench figures from CI on commit `527a5d0`.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup after extraction, tile, SS / TT / FF | 0.888 ns, WNS 0 | +8.5 / +148.2 / +204.0 ps | tile-route-10 |
| Hold after extraction, tile, FF | 0 | +7.2 ps | tile-route-10 |
| Slew, tile, every mode and corner | 0.32 ns | 0.265 ns worst, 0 pins over | tile-route-10 |
| Port registers, tile, against their mean at SS | 44 ps | 15.9 ps | tile-route-10 |
| Core clock, setup after extraction, top, SS / hold at FF | 0.888 ns, WNS 0 | -50.1 ps (243 endpoints) / -46.5 ps (771 endpoints) | top-route-5 |
| Flat timing, top with tiles, setup at SS / hold at FF | WNS 0 | func -81.0 / -46.5 ps, sleep -80.8 / -38.6 ps; inside the tiles +8.5 / +7.2 ps | top-route-5 (`make flat-timing`) |
| Throughput, top | 32 pixels per clock | 32.000 | `fbc_top_tb +test=workload` |
| Throughput, one tile | 4 pixels per clock | 4.000 | `fbc_tile_tb +test=workload` |
| Subblock transit, body ready high | 16 cycles | 15 (workload), 16 (worst run) | every `fbc_tile_tb` run |
| Credit from the tile | 12 cycles | 12 | every `fbc_tile_tb` run |
| SLVT share, tile and top | 35% of cells | 13.5%, 4.6% | tile-place-3, top-cts-6 |
| Tile utilization on a 2:1 outline | 56% | 56.3%, 137.70 x 68.85 um | tile-place-1 |
| Channels between tiles | 12 um, plain | 10.908 um, no cells | top-cts-6 (`scripts/check_channels.py`) |
| Tile size, `ENTRIES` 4 to 7 | about 23,000 cells | 31,260 cells at `ENTRIES` = 4 | tile-route-10 |
| Top size | about 17,000 cells | 41,815 cells | top-place-6 |
| Static IR drop, tile, VDD and VSS | 0.6% | 0.34%, 0.26% | tile-route-10 |
| Static IR drop, top, VDD / VDD_SW / VSS | 1.8% | 2.72%, 1.91%, 2.32% | top-route-5 |
| Tile DRC and LVS | clean | clean | tile-route-10 |
| Tile power at SS, workload | | 13.40 mW | tile-route-10 |
| Coverage, lines and branches | 90% | tile 100%, 100%; top 99.4%, 99.1% | CI on commit `527a5d0` |
| Mutants caught, all and control | 85% and 70% | tile 27 of 30 and 20 of 20, top 28 of 30 and 20 of 20; the five survivors are argued equivalent (specification, section "Surviving mutants") | CI on commit `527a5d0` |
| Port registers, top, against their mean at TT / FF | 44 ps | 45.2 / 44.9 ps (14 and 15 of 4,551 over) | top-route-5 |
| Port registers of both levels together, SS / FF | 44 ps | 63.4 / 56.1 ps | top-route-5 (`make clock-skew`) |
| Sign-off in func, sleep and shift | SIGNOFF PASS | tile PASS; top OPEN, 25 checks passed, 4 open (ir, slack, clocks, electrical) | tile-route-10, release-1, top-route-5 |

Both sizes are above the requirements' estimates, and neither level is padded
or cut to meet them. The reasons are in the record tile-synth-1 and in the
specification, section "Sizes".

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
* the tile, routed to GDS from `make` and signed off (pictured in
  `runs/fbc_tile-layout.png`)
* the top's port registers: no port signal reaches a clock gate or a data
  select (the quad input registers and the body and header rings), and its
  clock tree leads each tile pin by the tile's own insertion delay
* the scan shift simulation (`scripts/scan_shift.sh`), passing on the
  signed-off tile (tile-route-10, two chains of 3,665 and 3,664 flops) and on
  the top's final netlist (top-route-5, 21 chains through all eight tiles,
  `pwr_off_req` low throughout, in Verilator and in four-state Icarus)
* the top routed to GDS with no router violation, and its whole sign-off run
  (top-route-5), with every miss in `signoff/pending`
* flat timing and the cross-level clock check on the routed top (both fail,
  `signoff/pending`)
* own checks of the channels, both pin orders and the SLVT share
* the RTL freeze, at commit `69e24fb`
* the top's global routing with no overflow, and repair on its routes
  (record top-route-4)
* `make signoff` from a clean checkout rebuilds the tile and signs it off
  (release-1, SIGNOFF PASS)
* the sleep constraints: the clamps are tied ahead of the port budgets, so
  the budgets' reference register keeps its clock and every stream port is
  timed in sleep (the constraint check passes in all three modes)
* the top's whole sign-off run with every open check in `signoff/pending`
  (SIGNOFF OPEN)

Open:

* the top's timing after routing: setup -50.1 ps, hold -46.5 ps, port
  registers within 63.4 ps of their mean across both levels against 44 ps.
  The clock tree was built and balanced with clock wires estimated as M5, and
  the long nets near the root of the core clock take other layers and detours
  on every routing (records top-route-5 and top-eco). Next: route the clock
  nets first, on the layers and widths the tree is estimated with, keep them
  through the repair, and repair on the extracted wires
* the clock slew on the leaves that the tree builder spreads too far: cutting
  them right after the tree builder (trial top-cts-14) took the worst clock
  slew on placement estimates from 177.2 to 131.0 ps at SS, and smaller
  clusters with the cut (trial top-cts-15) to 116.2 ps, but left a balancing
  group about 125 ps late (record top-eco)
* slew on the header lines into the east block (0.436 ns against 0.32 ns), a
  weak delay cell of the hold repair driving twelve cache entries
* `make signoff` of the top from a clean checkout (release-1 was stopped in
  the top's routing stage)
* the top's static IR drop: 2.72 / 1.91 / 2.32% on VDD, VDD_SW and VSS
  against 1.8% (top-route-5); the east block's VDD is farthest from any VDD
  bump, since every bump nearer to it lies over a tile
* the power sequencer's counter, which the lanes' combined empty flag reaches
  from up to 450 um away (-69.5 ps on the global routes of top-route-4, not
  the worst path of top-route-5); registering that flag ahead of the
  sequencer is an RTL change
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
