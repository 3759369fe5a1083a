top-route-5: the top rebuilt with the banded grid and FastRoute
================================================================

top-route-5 rebuilt the top from its floorplan with the grid, bump map and
routing stage of record top-route-4 (commit ``527a5d0`` and the routing
stage's two later repairs). Synthesis is unchanged from the RTL freeze.

Placement ends with setup met on placement estimates (worst +11.1 ps, hold
+49.5 ps). The clock-tree stage's balancing fed 23 late branches from earlier
nets and left 1,104 groups between 674.8 and 731.1 ps at SS (top-cts-13:
736.3 to 813.1 ps), with every clock sink behind the same gates as before:

.. code-block:: text

   balance: 23 late branches fed from earlier nets
   balance: after, 1104 groups from 674.8 to 731.1 ps, 788 buffers in all
   balance: all 11717 clock sinks keep their clock gates

After repair at the clock tree, setup at SS is -24.1 ps (TNS -93.9 ps), with
2,589 hold buffers.

Global routing ends with no overflow at 816,946 um. On its routes setup was
-122.2 ps (TNS -41.0 ns), and repair brought it to -4.8 ps on 4 endpoints at
the header arbiter. Hold repair on the global routes, inside FastRoute's
incremental mode, legalized and rerouted after every few buffers and had not
finished its first pass over 3,766 endpoints after 47 minutes; it was stopped,
and the stage now repairs hold on placement estimates (880 buffers). Those
buffers landed on paths that the global routes show to be setup-critical: on
the routes after them, setup is -102.8 ps (TNS -40.0 ns) at lane 0's credit
counter, through a 120 ps delay cell behind a quad-slice output, and hold
still misses by 53.8 ps at SS on the staging-to-tile data (``sb_data``).

.. code-block:: text

   route: timing before detailed routing
   tns max -40029.6
   wns max -102.8
   g_lane[1].u_lane.sb_data[77]$_DFF_P_/D   873.7  819.9  -53.8 (VIOLATED)

A separate timing session on the stage's global-route database shows where
the placement estimates and the routes part. The clock tree was built and
balanced with clock wires estimated as M5, but the router takes clock nets on
M4 to M7, and the branch below lane 1's issue clock gate arrives 103 ps later
on the routes than on the estimates, against 47 ps for the staging SRAM that
launches into it:

.. list-table::
   :header-rows: 1

   * - Arrival at SS (ps)
     - Placement estimates
     - Global routes
   * - staging SRAM ``rclk``, lane 1
     - 574.9
     - 622.2
   * - issue clock gate output, lane 1
     - 584.0
     - 687.0
   * - ``sb_data[77]`` flop clock
     - 722.7
     - 830.3
   * - hold slack of ``sb_data[77]``
     - +36.4
     - -25.1

Both misses therefore come from timing the tree and repairing hold on
parasitics other than those of the routes. The next run should route clock
nets on the layers that the tree was estimated with, or estimate them as
routed, and repair hold on the routed database's extracted parasitics as a
scripted ECO stage that sizes the delay cells on setup-critical paths down.

The detailed router finished in 73 minutes on eight threads with no
violation left, and 732,542 um of wire (top-route-3: 827,297 um):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 17192.
   [INFO DRT-0199]   Number of violations = 1983.
   [INFO DRT-0199]   Number of violations = 1248.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   route: 0 DRC violations left by the router

After fill and extraction in the flow, at 76% utilization of the spine and
east block's rows:

.. list-table::
   :header-rows: 1

   * - Extracted, flow's own report
     - top-route-3
     - top-route-5
   * - setup at SS, WNS / TNS
     - -860.3 ps / -1,305.6 ns
     - -58.2 ps / -4.2 ns
   * - hold at FF, worst
     - n/a
     - -46.5 ps (a scan input of lane 0's header stage)
   * - pins over the slew limit
     - 404
     - 110, worst 436 ps at the header cache's entry data

The worst setup endpoints are lane 5's body strobe output and the header
queue's select copies; the slew misses are the header lines from the spine
into the east block's cache entries.

The layout is pictured in ``runs/fbc_top-layout.png``.

The whole sign-off run on this database (``signoff run
signoff/fbc_top.toml -j 8 --record``, 38 minutes) ended:

.. code-block:: text

   SIGNOFF FAIL fbc_top (not signed off): 24 passed; failed: ir, slack, clocks, electrical, sdc; not applicable: frozen, antenna, rebuilt, faults, record
   figures: bench_pixels_per_cycle=32 synth_cells=41789 ... wire_length_um=7.3254e+05 power_mw=183.33 period_ns=0.888 setup_slack_ns=-0.061355 hold_slack_ns=-0.04646

Every failed check now has a row in ``signoff/pending``, added after the run
had read that file. Check by check:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    9 of 9 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   FAIL  electrical   10 of 19 items passed
   FAIL  slack        41 of 54 items passed
   FAIL  ir           0 of 3 items passed
   FAIL  clocks       18 of 24 items passed
   FAIL  sdc          31 of 33 items passed

The mending of record top-route-3 holds: the comparison with the RTL and with
the synthesized netlist, the gate-level runs and the crossings all pass. The
misses, with their figures:

.. list-table::
   :header-rows: 1

   * - Check
     - top-route-3
     - top-route-5
   * - setup at SS
     - -760.6 ps, 2,714 endpoints
     - -50.1 ps, 243 endpoints (``hdr_ready`` to the header queue select)
   * - output setup at SS
     - -802.3 ps
     - -61.4 ps (``body5_strobe[0]``)
   * - hold at FF
     - -543.3 ps
     - -46.5 ps, 771 endpoints (lane 0's header stages)
   * - slew at SS
     - 391 pins, 1.197 ns
     - 102 pins, 0.436 ns (header cache entry data)
   * - static drop VDD / VDD_SW / VSS
     - 5.16 / 3.96 / 4.60%
     - 2.72 / 1.91 / 2.32%
   * - port registers against their mean
     - 426 ps at SS, all 4,551 over
     - 45.2 ps at TT, 14 over
   * - clock slew at TT
     - 129.5 ps, 163 pins
     - 175.8 ps, 200 pins (lane 5's slot flags)

The ``sdc`` check found a fault of the sleep constraints that the earlier run
did not show: the stream ports' delays reference the register that
``at_mean_arrival`` picks in the functional constraints, and that register is
now behind a clock gate that the sleep constraints' case analysis turns off,
so in sleep 1,301 inputs and 1,511 outputs go untimed. The sleep constraints
must pick the reference again after their case analysis.

The project's own checks on the same database:

.. code-block:: text

   flat_timing: worst slack and TNS in ps, and violating endpoints
       mode    corner  setup wns  setup tns  setup violators  hold wns  hold tns  hold violators
       func        SS        -81    -3932.2              282      -4.4      -4.5               2
       func        FF          -          -                -     -46.5  -10932.1             864
   flat_timing: worst slack in ps by class of path
       mode    corner  setup into tile  setup out of tile  setup in tile  setup top  hold into tile  hold out of tile  hold in tile  hold top
       func        SS            -23.5              123.2            8.5        -81            31.9              94.9          31.7      -4.4
       func        FF                -                  -              -          -            -0.4              -2.1           7.2     -46.5
   clock_skew: func SS: tile port registers against the top's boundary registers: mean +34.4 ps, worst pair 95.5 ps
   clock_skew: func SS: port skew 63.4 ps at u_hdr_cache.queue_select[8]$_SDFFE_PN0P_, limit 44.4 ps
   clock_skew: func FF: port skew 56.1 ps at g_lane[1].u_lane.sb_data[24]$_DFF_P_, limit 44.4 ps
   check_channels: PASS, 6 channels, widest 10.908 um of 12.0 um, no cell but taps, fillers and decaps

Flat timing finds the tile's inside paths as the tile's own sign-off does
(+8.5 ps setup, +7.2 ps hold), and 0.4 to 2.1 ps of hold missing on paths
across the tile boundary at FF, which the views do not show.

Second sign-off run, sleep constraints corrected
------------------------------------------------

The sleep mode read its clamp ties after the functional constraints, whose
port budgets had already taken a lane's staging flop, behind that lane's
issue clock gate, as their reference register. The ties stop the gate, so
the reference had no clock and the stream ports went untimed. With the sleep
file read first (commit ``346690a``), the whole sign-off ran again on the same
database (``signoff run signoff/fbc_top.toml -j 8 --record``, 38 minutes),
with every earlier miss listed in ``signoff/pending``:

.. code-block:: text

   PASS  sdc          33 of 33 items passed, 2089 s
   OPEN  slack        41 of 54 items passed, 561 s
   OPEN  clocks       18 of 24 items passed, 2083 s
   OPEN  electrical   10 of 19 items passed, 560 s
   OPEN  ir           0 of 3 items passed, 772 s
   SIGNOFF OPEN fbc_top (not signed off): 25 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The sleep mode is now timed like the others:

.. list-table::
   :header-rows: 1

   * - Sleep mode
     - First run
     - Second run
   * - setup at SS
     - -50.1 ps, 227 endpoints
     - -51.9 ps, 227 endpoints (``hdr_ready`` to the header queue select)
   * - hold at FF
     - -38.6 ps, 360 endpoints
     - -38.6 ps, 605 endpoints
   * - stream ports without a check
     - 1,301 inputs, 1,511 outputs
     - none

Flat timing ran again for the new sleep constraints (``scripts/flat_timing.sh``,
func and shift unchanged): in sleep, setup -80.8 ps and hold -38.6 ps on the
top's own paths, and 3,120 top endpoints without a check, all of them scan
inputs fed from the tied clamps.
