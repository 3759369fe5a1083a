top-route-11: tiles balanced against the top's register tree
============================================================

top-route-11 is the top's clock-tree, route, ECO, final and GDS stages of
commit ``1e4b713`` (``make fbc_top-gds``, route and ECO stages at 12
threads), run in release-3's build folder on release-3's tile. Its
floorplan and placement were rebuilt from the same inputs, since the
placement stages follow their inputs' dates, and came out as release-3's
(the clock tree builder reported the same 830 ps mean before balancing).
It was started at 03:57 UTC.

Cause
-----

Flat timing of top-route-10 put the tiles' port registers 108.6 ps after
the top's boundary registers at SS. The parts of that figure, read from
top-route-10's databases at SS:

.. list-table::
   :header-rows: 1

   * - Part
     - Estimate (clock-tree stage)
     - Routed and extracted
   * - mean arrival at the top's flops
     - 662.1 ps
     - 622.7 ps
   * - tile clock pins
     - 409.7 to 410.3 ps
     - 403.0 to 424.2 ps
   * - tile clock gate (ICGx1): delay, output edge
     - 77 ps, 128 ps
     - 75 ps, 128 ps
   * - tile's first clock buffer in flat timing
     - n/a
     - 67.4 ps (its view counts about 35 ps with a sharp edge)

So the tiles were already 44 ps late on the estimates (the balancing could
not delay the top enough, since it aims at the 90th percentile of its
groups), the register tree routed 39.4 ps faster than estimated while the
trunk did not, and the smallest clock gate slowed the tile's own tree by
about 20 ps beyond its view.

The 95 ps by which flat timing and the sign-off parted on the top's own
paths comes from the same lag. The port budgets count from the register
nearest the mean clock arrival, and in flat timing that mean is taken over
both levels' registers, 58,632 of them in the tiles. The reference there
was a tile register at 724.2 ps, against the top's mean of 584.7 ps, so
every input delay started about 100 ps late (worst path, ``quad0_data[81]``
to lane 0's pin register, -87.4 ps).

Changes (commits ``9bd4b7b`` to ``1e4b713``)
--------------------------------------------

* Each tile clock gate is an ICGx5 (same clock pin load as the ICGx1).
* The balancing counts a tile at its pin plus its view's insertion delay
  plus 45 ps, and aims the groups at the latest tile where that is later
  than their 90th percentile.
* The leaves are cut by their slew with leaf wires taken as M3.
* The route stage reports the tile clocks on the global routes, and sizes
  SDFHx1 flops whose loads exceed 246 ps (the slew limit less its 30%
  margin) to SDFHx3.
* The route and ECO stages run at 12 threads (``TOP_ROUTE_THREADS``).

Two attempts stopped early and were fixed: the wider gate overlapped the
enable flop that the floorplan fixes beside it (``DPL-0033``; the gate is
now legalized with the balancing buffers), and the flop sizing looked the
cells up by unescaped names (``invalid command name "NULL"``).

Clock-tree stage
----------------

.. code-block:: text

   balance: 8 tile clock gates sized to ICGx5_ASAP7_75t_R
   balance: pass 1, 1230 groups from 490.1 to 728.1 ps, target 717.5 ps, 454 buffers added
   balance: pass 4, 1230 groups from 706.0 to 758.9 ps, target 747.2 ps, 271 buffers added
   balance: after, 1230 groups from 715.8 to 758.0 ps, 1129 buffers in all
   clocks: mean arrival 736.6 ps at 11724 flops of the core clock
   clocks: g_lane[0].u_tile/clk at 402.5 ps, its registers at 700.5 ps, -36.1 ps from the mean

The gate took about 30 ps off the trunk (tile pins 374.9 to 406.5 ps
before the balancing put delay back at the trunk's root). The leaf cut with
M3 wires cut 24 and 9 leaves in its two passes, against 23 and 9 with M5
wires in release-3, so it changed little. The top's register tree is now
aimed 75 ps later than release-3's (736.6 against 661.5 ps), with 1,129
balancing buffers against 844, and 4,416 hold buffers against 4,942.

Route stage
-----------

.. list-table::
   :header-rows: 1

   * - Figure, global routes (SS setup, FF hold)
     - top-route-10
     - top-route-11
   * - Round 1, before repair: setup / TNS / hold
     - -105.6 / -17,619 ps / -76.9 ps
     - -218.9 / -49,791 ps / -94.5 ps
   * - Round 1 repairs
     - 166 slew buffers, 146 setup buffers, 2,807 hold buffers, 135 delay cells
     - 179 slew buffers, 150 setup buffers, 2,811 hold buffers, 103 delay cells (9 inputs left)
   * - Round 2, before repair: setup / TNS / hold
     - -120.1 / -6,058 ps / -16.7 ps
     - -183.3 / -53,488 ps / -27.3 ps
   * - Round 2 repairs
     - 65 slew buffers, 12 setup buffers, 50 hold buffers
     - 88 slew buffers, 52 setup buffers, 56 hold buffers, 137 delay cells (42 inputs left, no delay that fits the setup margin)
   * - Slew round
     - 17 buffers, 3 resized
     - 21 buffers, 8 resized, 20 scan flops sized to SDFHx3
   * - Before detailed routing: setup / TNS / hold at FF
     - -57.6 ps / -1,845 ps / -2.1 ps
     - -185.5 ps / -14,203 ps / -20.3 ps
   * - Overflow
     - 0
     - 0

Setup repair met its margin on the global routes in each round (+10.1 ps),
and the misses before detailed routing come after it: the worst is lane 4's
``skid_valid`` to its output registers, through two hold buffers on the
flop's output net (which also feeds the next flop's scan input) and two
delay cells, 1,028 ps of data path. On placement estimates the same path
has 95 ps of hold slack at FF, so those hold cells answer clock arrivals
that only the global routes' parasitics show.

The tile clocks on the global routes read differently from both the
estimates and the extracted wires:

.. code-block:: text

   clocks: mean arrival 794.0 ps at 11724 flops of the core clock
   clocks: g_lane[0].u_tile/clk at 480.4 ps, its registers at 778.4 ps, -15.7 ps from the mean
   clocks: g_lane[4].u_tile/clk at 542.5 ps, its registers at 840.4 ps, +46.4 ps from the mean

A separate trial on this run's clock-tree database compared every clock
net's wire delay on placement estimates and on the global routes. Over the
2,779 clock nets the mean difference is 0.6 ps, but a few long nets differ
by far more: the trunk's root net ``clknet_trunk_1`` (two loads 297 um
apart) from 39.2 to 120.3 ps with a 361 ps edge, ``clknet_1_1_2_clk_core``
(186 um) from 31.6 to 90.9 ps, and ``clknet_leaf_12_clk_core`` (208 um)
from 20.1 to 52.4 ps.

Detailed routing took 2 h 7 min at 12 threads (a CI run and another job ran
beside it; 27.6 GB peak) and left 0 violations, with 779,260 um of wire.

After routing
-------------

.. code-block:: text

   eco: before, setup at SS: worst -144.2 ps, total -8586.8 ps, 351 endpoints failing
   eco: before, hold at FF: worst -12.6 ps, total -25.9 ps, 5 endpoints failing
   eco: before, hold at SS: worst -0.4 ps, total -0.4 ps, 1 endpoints failing
   eco: before, 0 pins over the slew, capacitance or fanout limit

No pin is over the slew limit on the extracted wires (top-route-10: 30).
Setup misses at lane 4's and 5's quad inputs (worst ``quad5_data[95]``,
-144.2 ps): the port drives 27.6 fF to its first hold cell, an HB4 moved
beside its load, whose input edge is then 250 ps and which takes 188 ps,
ahead of a second HB4 and a route-stage delay cell. Hold misses by 12.6 ps
at lane 6's staging SRAM write data.

The clock on the extracted wires, at SS:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-10
     - top-route-11
   * - mean arrival at the top's flops
     - 622.7 ps
     - 706.9 ps
   * - tile clock pins, lanes 0 to 3
     - 423.1 to 424.2 ps
     - 399.1 to 401.2 ps
   * - tile clock pins, lanes 4 to 7
     - 403.0 to 403.8 ps
     - 439.5 to 442.0 ps
   * - tile clock gate: delay, output edge
     - 75 ps, 128 ps
     - 45 ps, 34 ps
   * - edge at the east trunk buffer ``clkbuf_trunk_5``
     - 224 ps
     - 293 ps

The west tiles' registers (pin plus about 300 ps) now sit at the top's
mean. The east tiles trail by about 33 ps: the trunk's root net routes its
east branch to ``clkbuf_trunk_5`` as badly as the global routes showed.

ECO stage
---------

.. code-block:: text

   flavour: 1273 cells swapped to a faster flavour, 0 taken back for hold
   eco: after flavour swaps, setup at SS: worst -28.2 ps, total -43.9 ps, 3 endpoints failing
   eco: after flavour swaps, hold at FF: worst -12.6 ps, total -25.9 ps, 5 endpoints failing
   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin
    6# rsz::SizeUpMove::doMove(sta::Path const*, float) in /usr/local/bin/openroad.bin

The swaps took setup from -144.2 to -28.2 ps in 20 minutes. The sizing
repair that follows then stopped the session with a segmentation fault in
the global router's callback, the same fault as the resizer's own flavour
move in top-eco-4. The committed ECO stage therefore did not complete on
this run, and the flow's top has no ECO database.

Sign-off of the routed database without an ECO
----------------------------------------------

With the committed ECO stopped, the routed and extracted database was
taken as the ECO's output (copied to ``5_3_eco.odb`` in a scratch folder
with release-3's tile and its sign-off report), followed by the final
stage, the GDS and ``signoff run signoff/fbc_top.toml`` at 8 cores from
08:00 UTC, beside the flat timing, the cross-level clock check and the
scan shift simulation. Its checks, in the order they finished:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 961 s
           fail pending/*: nothing fails under the pending row fbc_top:electrical: remove the row
   OPEN  slack        43 of 54 items passed, 968 s
           fail setup/func/SS: -0.14375 ns (at least 0), quad5_data[95] to g_lane[5].u_lane.u_quad_slice.pin_data[95]$_DFF_P_/D; 294 of 26380 endpoints miss
           fail output_setup/func/SS: -0.079892 ns (at least 0), g_lane[4].u_lane.u_body_slice.out_select[6]$_SDFFE_PN0P_/QN to body4_addr[7]; 57 of 1547 endpoints miss
           fail hold/func/SS: -0.000402 ns (at least 0), u_hdr_cache.g_queue[1].entry_data[107]$_DFF_P_/QN to g_lane[6].u_lane.u_body_slice.second_data[113]$_DFF_P_/SI
   PASS  lvs          7 of 7 items passed, 1089 s
   PASS  ir           3 of 3 items passed, 1579 s
   PASS  rtl          6 of 6 items passed, 1795 s
   OPEN  clocks       15 of 24 items passed, 3774 s
           fail port_skew/func/SS/core_clk: 0.08739 ns (at most 0.0444), g_lane[5].u_lane.u_quad_slice.pin_data[62]$_DFF_P_/CLK at 0.7518, mean 0.6644; 659 of 4549 port registers over
           fail slew/func/TT: 80.307 ps (at most 60), g_lane[6].u_lane.u_quad_slice.out_data[46]$_DFF_P_/CLK; 24 of 11761 pins over
   PASS  drc          3 of 3 items passed, 3788 s

Also passing: lock, design, structure, bench, crossings, coverage,
placement, mutants, grid, macros, power (each tile counted at its own
run's 13.4 mW), parasitics, corners, exceptions, constrained, sdc,
routing, goals and levels (with release-3's tile report in place). The
run ended:

.. code-block:: text

   SIGNOFF FAIL fbc_top (not signed off): 23 passed; failed: gatesim, size, equiv, electrical, record; open: slack, clocks; not applicable: frozen, antenna, rebuilt, faults
   ERROR gatesim      10 of 11 items passed, 534 s
           error synth/build: files.synth: there is no file build/fbc_top/1_synth.v
   FAIL  record       11 of 16 items passed, 0 s
           fail setup_slack_ns: -0.14375, recorded as -0.06099 (within 0.0178)

``equiv``, ``gatesim`` and ``size`` failed because the scratch folder held
no synthesized netlist of the top. With it copied in, ``signoff run
--only equiv,gatesim,size`` passed all three (6, 20 and 2 items).
``record`` compares against release-2's recorded figures (setup, cell
area, wire length and excepted endpoints differ). ``electrical`` failed
only on its pending row, which had nothing left under it and is removed.

Own checks on this database's final netlists:

.. code-block:: text

   flat_timing: worst slack in ps by class of path
       mode    corner  setup into tile  setup out of tile  setup in tile  setup top  hold into tile  hold out of tile  hold in tile  hold top
       func        SS             32.3               63.6            9.2     -153.4            70.3              38.1          34.5      -0.4
       func        FF                -                  -              -          -             2.3               6.6           7.2     -12.6
   clock_skew: func SS: tile port registers against the top's boundary registers: mean +7.1 ps, worst pair 98.5 ps
   clock_skew: func FF: tile port registers against the top's boundary registers: mean +19.2 ps, worst pair 81.2 ps
   clock_skew: FAIL: SS: port skew 79.1 ps over the limit of 44.4 ps
   clock_skew: FAIL: FF: port skew 49.8 ps over the limit of 44.4 ps
   scan_shift: PASS, tile top, 3782 s

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-10 (swaps only)
     - top-route-11 (no ECO)
   * - tiles' port registers after the top's boundary registers, SS / FF
     - +108.6 / +60.3 ps
     - +7.1 / +19.2 ps
   * - port registers of both levels from their mean, SS / FF
     - 124.6 / 80.3 ps
     - 79.1 / 49.8 ps
   * - the top's boundary registers, spread at SS
     - 63.1 ps
     - 126.8 ps
   * - flat timing, top's own paths against the sign-off, SS setup
     - -87.4 against +7.4 ps
     - -153.4 against -143.8 ps
   * - flat timing, hold into the tiles at FF
     - -24.1 ps
     - +2.3 ps
   * - flat timing, setup into / out of the tiles at SS
     - +102.3 / +24.5 ps
     - +32.3 / +63.6 ps
   * - pins over the slew limit
     - 28
     - 0
   * - clock slew at TT
     - 82.9 ps on 41 pins
     - 80.3 ps on 24 pins
   * - the top's port registers against their mean at SS
     - pass
     - 87.4 ps
   * - setup at SS (sign-off) / hold at FF
     - +7.4 / -4.3 ps (after 444 swaps)
     - -143.8 / -12.6 ps (no swaps)

What this shows, and what failed or was not checked:

* The tiles now sit on the top's clock on average, and flat timing agrees
  with the sign-off on the top's own paths within 10 ps. Hold into the
  tiles is met.
* The top's own register tree spreads twice as wide on the routes as on
  top-route-10, and the east tiles trail the west ones by 38 ps. Both come
  from long clock nets that route at up to three times their estimated
  delay; the balancing aims the groups on placement estimates. The next
  change is to route the tree's long nets on the layers that it is timed
  with, or repeat them, ahead of the balancing.
* The quad inputs' setup misses come from route-stage hold cells placed
  beside their loads, far from the ports. Not changed in this run.
* The committed ECO stage did not complete (segmentation fault in
  OpenROAD's resizer after the swaps); a trial of routing only the changed
  nets with all other wires held was made on top-route-10's ECO database
  and is not part of the flow.
* The whole sign-off took 69 minutes at 8 cores, beside the own checks.
* The sign-off figures above are of the database without an ECO, not of
  the committed flow.

UPF check
---------

``scripts/check_upf.py`` was run later on the final databases of the same
scratch folder (both levels), with the committed UPF files and bump map:

.. code-block:: text

   upf_check: top supplies: 732347 checked, 0 failed
   upf_check: isolation: 1648 checked, 0 failed
   upf_check: PASS, 894251 checks, 2 UPF files, 9 top and 1 tile domains, 732331 top and 160203 tile instances checked for supplies, 1648 tile outputs clamped, 0 feeding nothing, 0 clamp registers merged
