top-eco-6: the ECO stage to the end on top-route-11
===================================================

top-eco-6 is the ECO, final and GDS stages of commit ``0f0b678``'s ECO
stage on top-route-11's routed and extracted database, run under ``make``
in a copy of that run's build folder at 8 threads (``TOP_ROUTE_THREADS=8``,
since top-route-12 shared the machine), followed by the top's sign-off.

Cause
-----

top-route-11's ECO stage swapped 1,273 cells to faster flavours (setup
-144.2 to -28.2 ps) and then stopped in its sizing repair:

.. code-block:: text

   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
    4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin
    6# rsz::SizeUpMove::doMove(sta::Path const*, float) in /usr/local/bin/openroad.bin

On a routed design ``repair_timing`` takes the detailed routes as its
parasitics and starts the global router's incremental mode, which hooks a
callback on every resized cell. The global router had not run in the
session, so its net map was empty, and the first resize read a null entry
(read from OpenROAD's source, not confirmed in a debugger). The stage's
former routing also swept the whole die in every pass.

Changes (commit ``0f0b678``)
----------------------------

* Sizing for setup is done with ``replace_cell`` on the failing paths, one
  cell at a time. A size is kept only where the endpoint gains, no path
  through the cell's input drivers falls under the margin, and hold
  through the cell stays above 2 ps at FF and SS.
* Cells swapped in flavour alone are held in place while the new and
  resized cells are legalized.
* Wires that hold repair takes off nets it leaves unchanged are given back
  from the routed database.
* The ECO's routing holds every other net's wires as special wiring,
  copies pin access to the changed cells from cells of the same master,
  routes only the changed nets and the signal nets over changed cells, and
  checks that every held wire is exactly as it was, that every routed net
  joins its pins, that no held clock wire lands inside a changed cell, and
  that the router and antenna reports are clean.

What the paths needed
---------------------

The three endpoints left after the swaps were ``body4_addr[7]``, ``[18]``
and ``[16]``, all from lane 4's ``out_select[6]`` flop. Its clock is 10.6
ps ahead of the port budget's reference register, so the clock was not the
cause. The wire from the BUFx4 output buffer to the port (45 fF) took
130.9 ps with a 399 ps edge, a third of the path's budget.

.. code-block:: text

   sizing: output7737 BUFx4_ASAP7_75t_SL to BUFx12f_ASAP7_75t_SL, body4_addr[7] from -28.2 to -4.1 ps
   sizing: _60286_ BUFx2_ASAP7_75t_SL to BUFx6f_ASAP7_75t_SL, body4_addr[7] from -4.1 to 3.0 ps
   sizing: place4266 BUFx5_ASAP7_75t_SL to BUFx6f_ASAP7_75t_SL, body4_addr[7] from 3.0 to 8.4 ps
   sizing: output7719 BUFx4_ASAP7_75t_SL to BUFx12f_ASAP7_75t_SL, body4_addr[18] from -8.1 to 15.8 ps
   sizing: output7717 BUFx4_ASAP7_75t_SL to BUFx12f_ASAP7_75t_SL, body4_addr[16] from -7.5 to 16.1 ps

Results
-------

.. list-table::
   :header-rows: 1

   * - Step (flow's timing)
     - Setup at SS: worst / total / failing
     - Hold at FF
     - Hold at SS
   * - Before
     - -144.2 / -8,586.8 ps / 351
     - -12.6 ps
     - -0.4 ps
   * - After 1,273 flavour swaps
     - -28.2 / -43.9 ps / 3
     - -12.6 ps
     - -0.4 ps
   * - After sizing 5 cells
     - +8.4 ps / 0
     - -12.6 ps
     - -0.4 ps
   * - After hold repair (16 cells)
     - +8.4 ps
     - +5.2 ps
     - +10.6 ps
   * - After routing, extracted again
     - +8.4 ps
     - +4.3 ps
     - +10.6 ps

.. code-block:: text

   eco route: 47 nets to route, 62846 wires held
   eco route: detailed routing done after 8.4 min
   eco route: 62846 held wires exactly as they were
   eco route: 47 routed nets join all their pins
   eco route: 0 DRC violations left by the router
   eco: after, 0 pins over the slew, capacitance or fanout limit

The ECO target took 38.5 min at 8 threads (repairs 25.1 min, 5.1 GB peak;
routing 12.3 min, 7.1 GB peak), and the final stage and GDS 8.7 min. A
first run before the flavour-swapped cells were held in place routed 49
nets and ended at +6.2 / +4.2 ps. Each of the routing checks was seen to
fail once on a bad input in a scratch session. ASAP7 has no antenna rules,
so the antenna check cannot find a violation here.

Sign-off
--------

The whole sign-off (``-j 6``) was stopped after 27 minutes by a memory
bound set for it while top-route-12 was routing, before its clock, DRC and
IR checks. The checks it finished:

.. code-block:: text

   PASS  gatesim      20 of 20 items passed, 825 s
   PASS  equiv        6 of 6 items passed, 939 s
   PASS  power        4 of 4 items passed, 983 s
   PASS  electrical   19 of 19 items passed, 1080 s
   FAIL  slack        54 of 55 items passed, 1085 s
           fail pending/*: nothing fails under the pending row fbc_top:slack: remove the row
   PASS  corners      14 of 14 items passed, 1085 s
   PASS  lvs          7 of 7 items passed, 1142 s
   PASS  macros       19 of 19 items passed, 1336 s

Size, structure, design, bench, crossings, coverage, placement, grid and
parasitics passed as well. Slack passes in every mode at SS and FF. Read
from the sign-off's reports, the worst setup is +6.7 ps at SS in func
(``body4_data[5]``) and +5.8 ps in sleep, and the worst hold +4.3 ps at FF
and +10.6 ps at SS in every mode. Its only failing item is the pending row,
which had nothing left under it and is removed.

Flat timing
-----------

``scripts/flat_timing.sh`` on top-eco-6's final netlist and parasitics with
release-3's tile passes in every mode at SS and FF (42 minutes):

.. code-block:: text

       mode    corner  setup wns  setup tns  setup violators  hold wns  hold tns  hold violators  unannotated  unconstrained   seconds
       func        SS        0.7          0                0      10.6         0               0            0            0+0       819
       func        FF          -          -                -       2.3         0               0            0              -       572
      sleep        SS        0.9          0                0      10.6         0               0            0         0+3120       851
      sleep        FF          -          -                -       2.3         0               0            0              -       606
      shift        SS      213.9          0                0      10.6         0               0            0            0+0      1073
      shift        FF          -          -                -       2.3         0               0            0              -       772
   flat_timing: PASS

By class at SS in func: setup +32.3 ps into the tiles, +64.5 ps out of
them, +9.2 ps inside them and +0.7 ps on the top's own paths; at FF, hold
+2.3 ps into the tiles, +5.9 ps out of them, +7.2 ps inside them and
+4.3 ps on the top's paths. The top's paths come out 6 ps below the
sign-off's +6.7 ps, since flat timing picks the port budgets' reference
register over both levels. In sleep, 3,120 endpoints fed from the tied
clamps stay unconstrained, as on earlier runs.

Clock skew across the levels
----------------------------

``scripts/clock_skew.sh`` on the same netlists fails, as on top-route-11,
since the ECO leaves the clock tree as it was:

.. code-block:: text

   clock_skew: func SS: port skew 80.0 ps at g_lane[5].u_lane.u_quad_slice.pin_data[62]$_DFF_P_ (492 s)
   clock_skew: func SS: tile port registers against the top's boundary registers: mean +6.4 ps, worst pair 99.6 ps
   clock_skew: func FF: tile port registers against the top's boundary registers: mean +18.9 ps, worst pair 81.3 ps
   clock_skew: FAIL: SS: port skew 80.0 ps over the limit of 44.4 ps
   clock_skew: FAIL: FF: port skew 50.4 ps over the limit of 44.4 ps

The second part of the sign-off (``--only`` the checks that the first part
had not reached) had passed ``mutants``, ``rtl`` and ``ir`` (1.30 / 1.71 /
1.74% on VDD, VDD_SW and VSS) when its session ended, with ``clocks``,
``drc``, ``routing``, ``sdc``, ``constrained``, ``exceptions``,
``levels``, ``goals`` and ``record`` still running, and those were lost.

Whole sign-off in one run
-------------------------

In the next session the whole sign-off ran again in one run (``signoff
run signoff/fbc_top.toml -j 8``, 74 minutes, alone on the machine but for
the four-state simulation below) on the same databases, with the pending
rows of this commit. It ends SIGNOFF FAIL with 27 checks passed, ``clocks``
open and ``record`` failed:

.. code-block:: text

   PASS  gatesim      20 of 20 items passed, 617 s
   PASS  equiv        6 of 6 items passed, 841 s
   PASS  power        4 of 4 items passed, 870 s
   PASS  mutants      2 of 2 items passed, 946 s
   PASS  electrical   19 of 19 items passed, 958 s
   PASS  slack        54 of 54 items passed, 969 s
   PASS  lvs          7 of 7 items passed, 1121 s
   PASS  ir           3 of 3 items passed, 1516 s
   PASS  rtl          6 of 6 items passed, 1959 s
   PASS  exceptions   3 of 3 items passed, 4064 s
   OPEN  clocks       15 of 24 items passed, 4065 s
           fail port_skew/func/SS/core_clk: 0.087824 ns (at most 0.0444), g_lane[5].u_lane.u_quad_slice.pin_data[62]$_DFF_P_/CLK at 0.7528, mean 0.665; 659 of 4549 port registers over
           fail slew/func/TT: 80.409 ps (at most 60), g_lane[6].u_lane.u_quad_slice.out_data[46]$_DFF_P_/CLK; 24 of 11761 pins over
           fail port_skew/func/TT/core_clk: 0.076866 ns (at most 0.0444), ... 659 of 4549 port registers over
           fail port_skew/func/FF/core_clk: 0.067404 ns (at most 0.0444), ... 492 of 4549 port registers over
   PASS  constrained  26 of 26 items passed, 4078 s
   PASS  sdc          33 of 33 items passed, 4087 s
   PASS  drc          3 of 3 items passed, 4127 s
   PASS  routing      6 of 6 items passed, 4434 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   FAIL  record       13 of 17 items passed, 0 s
           fail cell_area_um2: 8839.4, recorded as 8544.9 (within 171)
           fail excepted_endpoints: 842, recorded as 840 (within 0.02)
           fail setup_slack_ns: 0.00581, recorded as -0.06099 (within 0.0178)
           fail wire_length_um: 7.7894e+05, recorded as 7.3879e+05 (within 1.48e+04)
   SIGNOFF FAIL fbc_top (not signed off): 27 passed; failed: record; open: clocks; not applicable: lock, frozen, antenna, rebuilt, faults

Size, structure, design, bench, crossings, coverage, placement, grid,
macros, parasitics and corners passed as well. The ``clocks`` items left
open are those of the pending row: the port registers (the same figures
in ``sleep``, 158 of 1,877 over) and the clock slew at TT in every mode.
``record`` compares with the figures recorded by release-2, the last run
made with ``--record``: the setup slack it fails on is now better than
recorded. The sign-off's figures: power 185.1 mW, setup +5.8 ps, hold
+4.3 ps, 77,518 timed endpoints, 778,940 um of wire.

Four-state simulation on the final netlists
-------------------------------------------

``scripts/power_sim.sh --netlist --jobs 2`` (the recipe of ``make
power-sim-netlist``) on top-eco-6's final netlist with release-3's tile
netlist passes all six runs, with the tiles' scan outputs held low outside
test mode at the top (31 minutes):

.. code-block:: text

   early_wake: PASS in 320 s
   rail_fault: PASS in 683 s
   lost_rail: PASS in 351 s
   frame: PASS in 1424 s
   reset: PASS in 133 s
   core_reset: PASS in 377 s
   power_sim: PASS, 6 runs, 1854 s

``scripts/scan_shift.sh all`` passes on top-eco-6's final netlists:

.. code-block:: text

     SCAN PASS: 21 chains, pwr_off_req low throughout
   scan_shift: PASS, tile top, 3937 s
