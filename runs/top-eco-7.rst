top-eco-7: clock corrections in the ECO stage
=============================================

What ran
--------

top-route-11's routed and extracted top (commit ``1e4b713``, release-3's
tile and placement, the database that top-eco-6 started from) through the
ECO stage of commits ``f10984f`` and ``e964ced``, at 12 threads, then the
final stage, the GDS and the whole sign-off. The scripts were run one by
one in a scratch folder as ``make`` runs them (``flow/top/eco.tcl``,
``flow/top/eco_route.tcl``, ``flow/top/final.tcl``, ``flow/gds.py``),
because the folder's clock-tree and routing stamps belong to the older
commit.

Why
---

top-eco-6's sign-off left ``clocks`` open on top-route-11's tree. Read on
top-eco-6's extracted wires (a diagnosis script, not in the flow), the
late port registers all sit below five gated subtrees, the quad pin
clock of lane 5 and the body entry clocks of lane 4: 659 registers 50 to
90 ps after the mean of 4,547. Their clock gates hang below chains of
balancing buffers set on placement estimates, and the subtrees below the
gates route slower than estimated. The clock slew misses (24 pins over
60 ps at TT) sit on four leaves of 7 to 13 sinks, driven by BUFx12 with
19 to 23 ps at their output: the leaf wires, not the drivers, make the
edge. A trial of the swap step alone on top-eco-6's final database took
the port registers from 89.4 ps to 39.2 ps off their mean at SS with 110
swaps of R to L.

The ECO stage
-------------

.. code-block:: text

   eco: before, setup at SS: worst -144.2 ps, total -8586.8 ps, 351 endpoints failing
   eco: before, hold at FF: worst -12.6 ps, total -25.9 ps, 5 endpoints failing
   clock eco: leaf clknet_4_15_0_g_lane\[6\].u_lane.u_quad_slice.out_clk split, 6 of 12 sinks to clkbuf_eco_split_5 at (492.4, 96.3) um
   eco: 7 clock leaves split, 21 clock nets to route again
   clock eco: 4547 port registers, 1149 tree cells above them, 113 above tile or SRAM clock pins
   clock eco: pass 1, mean 713.6 ps, from 663.4 to 798.7 ps, 659 later than 743.6 ps
   clock eco: pass 1 swapped 111 tree cells
   clock eco: pass 2, mean 697.9 ps, from 655.8 to 727.4 ps, 0 later than 727.9 ps
   eco: after clock flavour swaps, setup at SS: worst -223.7 ps, total -22073.4 ps, 383 endpoints failing
   eco: after clock flavour swaps, hold at FF: worst -37.0 ps, total -956.6 ps, 80 endpoints failing
   eco: after clock flavour swaps, hold at SS: worst -75.6 ps, total -1956.4 ps, 114 endpoints failing
   clock eco: 145 delay cells taken off 574 setup endpoints under the margin
   eco: after taking off spare delay cells, setup at SS: worst -110.0 ps, total -8519.1 ps, 319 endpoints failing
   flavour: 1370 cells swapped to a faster flavour, 0 taken back for hold
   eco: after flavour swaps, setup at SS: worst -41.4 ps, total -86.6 ps, 4 endpoints failing
   sizing: 14 cells sized up, 76 sizes refused for hold or other paths
   eco: after hold repair, setup at SS: worst -3.5 ps, total -3.5 ps, 1 endpoints failing
   eco: after hold repair, hold at FF: worst 5.2 ps, total 0.0 ps, 0 endpoints failing
   clock eco: clkbuf_leaf_198_clk_core_regs BUFx8_ASAP7_75t_R to BUFx8_ASAP7_75t_L for body4_addr[7], from -3.5 to 6.5 ps
   eco: after clock swaps for setup, setup at SS: worst 0.2 ps, total 0.0 ps, 0 endpoints failing
   eco: after clock swaps for setup, hold at FF: worst 5.2 ps, total 0.0 ps, 0 endpoints failing
   eco: 144 cells added, 1280 resized (1266 of them in flavour alone), 0 moved, 145 removed
   eco: 454 nets to route again
   eco: wrote 5_3_eco_repaired.odb after 39.6 min

The swaps cost setup where the port registers had hidden slow input
paths: lane 5's quad inputs had met their budget only because their
registers were clocked 80 ps late, and once the clock came to the mean
their chains of delay cells, sized for the late clock, missed by up to
224 ps. Taking off the delay cells that hold no longer needed (145)
halved that, and the flavour swaps, sizing and the launch-clock swap
met the margins on the estimates of the changed nets. Hold repair put in
137 delay cells for the paths whose launch the swaps moved earlier.

Two earlier tries of the stage stopped on their own checks and were
run again after a fix: the delay-cell removal tried to reconnect a held
flop (ODB-0370), and the leaf copies were left off the supplies, since
global connection passes over cells held as they are (``supplies: 14
supply pins unconnected``). A bug in the launch-clock step, which walked
the data path instead of the clock path, was found by a trial on
top-eco-6's database before this run and fixed.

ECO routing
-----------

The first routing try found 19 cells without a class to copy pin access
from and started the router's own pin access, the mode that ended in a
corrupted heap on top-route-12; it was stopped in its first pass. With
cells swapped in flavour in place counted as classes of their routed
master (``e964ced``), every cell had one:

.. code-block:: text

   eco route: 454 nets without wires
   eco route: 21 clock nets of leaf splits to route
   eco route: pin access of 158 placed, moved or resized cells taken from their class, 616 through another flavour, 0 without a class
   eco route: 53 signal nets over placed, moved or resized cells routed again, 6 clock nets beside them held
   eco route: 507 nets to route, 62369 wires held
   eco route: 62369 held wires exactly as they were
   eco route: 507 routed nets join all their pins
   eco route: 0 DRC violations left by the router
   eco route: done after 20.5 min

On the newly extracted wires the routed nets came out slower than their
estimates:

.. code-block:: text

   eco: after, setup at SS: worst -47.1 ps, total -147.1 ps, 9 endpoints failing
   eco: after, hold at FF: worst -7.7 ps, total -15.9 ps, 3 endpoints failing
   eco: after, hold at SS: worst 5.7 ps, total 0.0 ps, 0 endpoints failing
   eco: after, 9 pins over the slew, capacitance or fanout limit

The worst setup path is lane 5's ``quad5_data[27]`` through two HB4 delay
cells (115 and 131 ps) and its input buffer, which drives 23.5 fF of wire
with 44 ps to its register; the port budget leaves about 350 ps from pin
to register after the 5% derates at 700 ps of insertion delay. The slew
misses (up to 537 ps) are on lane 5's quad pin registers, whose outputs
feed the next register's scan input: the stage's hold repair moved its new
delay cells beside their loads, far from the driving flop, which is the
fault that ``spread_hold_buffers`` removed from the routing stage and that
the ECO stage still has.

Sign-off
--------

``signoff run signoff/fbc_top.toml -j 8`` on top-eco-7's final databases
(70 minutes) ends SIGNOFF FAIL with 24 checks passed:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 917 s
           fail slew/func/SS: 9 pins over; worst g_lane[5].u_lane.u_quad_slice.pin_data[16]$_DFF_P_/SI 0.5374 ns (at most 0.32), hold19721/A 0.5355 ns (at most 0.32)
   FAIL  slack        44 of 54 items passed, 951 s
           fail setup/func/SS: -0.047831 ns (at least 0), quad5_data[27] to g_lane[5].u_lane.u_quad_slice.pin_data[27]$_DFF_P_/D; 7 of 26380 endpoints miss, by 0.1137 ns in all
           fail output_setup/func/SS: -0.03573 ns (at least 0), g_lane[4].u_lane.u_body_slice.out_select[6]$_SDFFE_PN0P_/QN to body4_addr[18]; 1 of 1547 endpoints miss, by 0.03573 ns in all
           fail hold/func/TT: -0.000745 ns (at least 0), g_lane[3].u_lane.u_quad_slice.out_data[122]$_DFF_P_/QN to g_lane[3].u_lane.u_quad_slice.out_data[120]$_DFF_P_/SI; 1 of 26376 endpoints miss, by 0.000745 ns in all
           fail hold/func/FF: -0.007662 ns (at least 0), u_pwr_seq.clamp_enable[0]$_SDFF_PN1_/QN to g_lane[1].u_lane.u_quad_slice.out_data[51]$_DFF_P_/SI; 3 of 26376 endpoints miss, by 0.01587 ns in all
   PASS  lvs          7 of 7 items passed, 1199 s
   PASS  ir           3 of 3 items passed, 1919 s
   OPEN  clocks       22 of 24 items passed, 3867 s
           fail port_skew/func/SS/core_clk: 0.067393 ns (at most 0.0444), u_hdr_cache.queue_valid[0]$_SDFFE_PN0P_/CLK at 0.7235, mean 0.6561; 1 of 4549 port registers over
           fail port_skew/sleep/SS/core_clk: 0.06746 ns (at most 0.0444), u_hdr_cache.queue_valid[0]$_SDFFE_PN0P_/CLK at 0.7235, mean 0.656; 1 of 1877 port registers over
   PASS  drc          3 of 3 items passed, 3960 s
   PASS  routing      6 of 6 items passed, 4197 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail fbc_tile: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       13 of 17 items passed, 0 s
   SIGNOFF FAIL fbc_top (not signed off): 24 passed; failed: slack, electrical, levels, record; open: clocks; not applicable: lock, frozen, antenna, rebuilt, faults

The clock items went from 15 of 24 on top-eco-6 to 22 of 24: the clock
slew passes in every mode (24 pins over on top-eco-6), and the port
registers pass at TT and FF and miss at SS by one register of 4,549,
``u_hdr_cache.queue_valid[0]``, 67.4 ps after the mean (top-eco-6: 659
registers, up to 87.8 ps). Why that register is late was not traced; one
of the split leaves lies in the east block (``clknet_cut_10``, one of two
sinks moved to a copy at 587.8, 65.2 um). Slack and electrical fail on the
routed changes described above. ``levels`` and the power figure (78.0 mW,
tiles not counted) fail for the scratch folder, which held no run of the
tile's own sign-off; equiv, gatesim, LVS, DRC, routing, rtl and ir pass.

Own checks
----------

``scripts/flat_timing.sh`` fails on the top's own paths (-65.7 ps setup at
SS, 58 endpoints; hold -7.7 ps at FF, the sign-off's three hold misses);
across the boundary setup into the tiles is +32.2 ps, out of them +63.2
ps, hold into them +2.2 ps at FF. ``scripts/clock_skew.sh`` fails with
56.2 ps at SS and 49.1 ps at FF (top-eco-6: 80.0 / 50.4):

.. code-block:: text

   group          registers       min       max      mean      skew
   top_boundary        4360     618.1     727.8     655.8     109.7
   tile_port           3040     648.8     710.7     678.4      61.9
   crossbar_port       4547     618.1     723.5     653.1     105.4
   clock_skew: func SS: tile port registers against the top's boundary registers: mean +22.7 ps, worst pair 92.6 ps
   clock_skew: FAIL: SS: port skew 56.2 ps over the limit of 44.4 ps
   clock_skew: FAIL: FF: port skew 49.1 ps over the limit of 44.4 ps

``scripts/scan_shift.sh all`` passes (21 chains, 64 minutes).

Outcome
-------

The clock corrections close nearly all of the ``clocks`` check on the
routed tree, but the routed data changes they bring miss slack and slew,
so top-eco-6 stays the reference database. Next: spread the ECO's hold
cells as the routing stage does, run the stage's repairs again on its own
routed result, and trace the late header register.

.. image:: top-eco-7-layout.png
