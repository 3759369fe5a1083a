Runs
====

Each row is one run of the flow on the commit named in its record. Slack is at
SS with the functional constraints, 25 ps setup uncertainty and 5% derates;
hold is at the corner named. Placement figures use estimated parasitics and
ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - tile-synth-1
     - fbc_tile
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - tile-synth-1
   * - tile-place-1
     - fbc_tile
     - placement
     - -45.4
     - -326.6
     - n/a
     - n/a
     - n/a
     - 5,085
     - tile-place-1
   * - tile-place-2
     - fbc_tile
     - placement
     - +12.5
     - 0
     - +29.8 (SS)
     - n/a
     - n/a
     - 5,085
     - tile-place-1
   * - top-place-1
     - fbc_top
     - placement
     - +8.9
     - 0
     - +34.5 (SS)
     - n/a
     - n/a
     - 88,352
     - top-place-1
   * - tile-place-3
     - fbc_tile
     - placement
     - +27.6
     - 0
     - +29.8 (SS)
     - n/a
     - n/a
     - 5,110
     - tile-place-1
   * - top-place-2
     - fbc_top
     - placement
     - -46.9
     - -46.9
     - +49.1 (SS)
     - n/a
     - n/a
     - 88,679
     - top-place-2
   * - top-place-3
     - fbc_top
     - placement
     - -40.6
     - -159.7
     - +48.7 (SS)
     - n/a
     - n/a
     - 88,700
     - top-place-2
   * - top-place-4
     - fbc_top
     - placement
     - +7.2
     - 0
     - +49.2 (SS)
     - n/a
     - n/a
     - 88,675
     - top-place-2
   * - tile-cts-1
     - fbc_tile
     - clock tree
     - +19.6
     - 0
     - +17.2 (FF)
     - n/a
     - n/a
     - 5,934
     - fbc_tile-cts
   * - tile-cts-2
     - fbc_tile
     - clock tree
     - +7.8
     - 0
     - +6.5 (FF)
     - n/a
     - n/a
     - 5,545
     - fbc_tile-cts
   * - tile-route-1
     - fbc_tile
     - global route
     - +10.6
     - 0
     - +6.8 (FF)
     - 0
     - n/a
     - 5,545
     - fbc_tile-route
   * - tile-route-2
     - fbc_tile
     - sign-off
     - +18.8
     - 0
     - +3.7 (FF)
     - 0
     - 0
     - 5,545
     - fbc_tile-route
   * - tile-route-3
     - fbc_tile
     - sign-off
     - +3.0
     - 0
     - +4.4 (FF)
     - 0
     - 0
     - 5,478
     - fbc_tile-route
   * - tile-route-4
     - fbc_tile
     - sign-off
     - -2.6
     - -2.6
     - +5.5 (FF)
     - 0
     - 0
     - 5,570
     - tile-route-4
   * - tile-eco-1
     - fbc_tile
     - ECO, stopped in detailed routing
     - n/a
     - n/a
     - n/a
     - 0
     - 1,264,549
     - n/a
     - tile-route-4
   * - tile-route-5
     - fbc_tile
     - sign-off
     - +11.2
     - 0
     - +5.2 (FF)
     - 0
     - 0
     - 5,570
     - tile-route-4
   * - tile-route-6
     - fbc_tile
     - final, same as tile-route-5
     - +11.2
     - 0
     - n/a
     - 0
     - 0
     - 5,570
     - tile-route-4
   * - tile-route-7
     - fbc_tile
     - sign-off
     - +9.9
     - 0
     - +7.0 (FF)
     - 0
     - 0
     - 5,588
     - tile-route-4
   * - top-cts-1 to top-cts-5
     - fbc_top
     - clock tree, before repair
     - -363.5 to -183.9
     - n/a
     - -261.0 to -52.9 (FF)
     - n/a
     - n/a
     - n/a
     - top-cts-1
   * - top-place-5
     - fbc_top
     - placement
     - -35.3
     - -4,275.7
     - +45.4 (SS)
     - n/a
     - n/a
     - 89,460
     - top-route-1
   * - top-cts-6
     - fbc_top
     - clock tree
     - -110.1
     - -75,599.3
     - +6.9 (FF)
     - n/a
     - n/a
     - 90,154
     - top-cts-1
   * - top-route-1
     - fbc_top
     - global route, stopped
     - n/a
     - n/a
     - n/a
     - 179,539
     - n/a
     - 90,154
     - top-route-1
   * - tile-route-8
     - fbc_tile
     - GDS
     - -26.6
     - -220.7
     - n/a
     - 0
     - 0
     - n/a
     - tile-route-8
   * - tile-route-9
     - fbc_tile
     - detailed route, stopped
     - -20.2 (global route)
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - tile-route-8
   * - tile-route-10
     - fbc_tile
     - GDS, SIGNOFF PASS
     - +8.5
     - 0
     - +7.2 (FF)
     - 0
     - 0
     - 5,607
     - tile-route-8
   * - top-place-6
     - fbc_top
     - placement
     - -44.3
     - -462.0
     - +49.5 (SS)
     - n/a
     - n/a
     - 89,404
     - top-place-6
   * - top-cts-7
     - fbc_top
     - clock tree
     - -38.8
     - -850.4
     - +10.0 (FF)
     - n/a
     - n/a
     - 90,580
     - top-place-6
   * - top-cts-8
     - fbc_top
     - clock tree
     - -48.6
     - -1,169.0
     - +10.0 (FF)
     - n/a
     - n/a
     - n/a
     - top-place-6
   * - top-cts-11
     - fbc_top
     - clock tree
     - -4.2
     - -4.2
     - +10.0 (FF)
     - n/a
     - n/a
     - n/a
     - top-place-6
   * - top-cts-12
     - fbc_top
     - clock tree
     - -4.2
     - -4.2
     - +10.0 (FF)
     - n/a
     - n/a
     - n/a
     - top-place-6
   * - top-route-2
     - fbc_top
     - global route, stopped
     - n/a
     - n/a
     - n/a
     - 193,502
     - n/a
     - n/a
     - top-route-2
   * - top-route-3
     - fbc_top
     - GDS, sign-off FAIL
     - -860.3
     - -1,305,558.6
     - n/a
     - 11,689 (CUGR)
     - 0
     - n/a
     - top-route-3
   * - top-cts-13
     - fbc_top
     - clock tree
     - -8.8
     - -26.8
     - +10.0 (FF)
     - n/a
     - n/a
     - n/a
     - top-route-3
   * - top-route-4
     - fbc_top
     - global route, trial of the stage
     - -69.5
     - -561.5
     - n/a
     - 0
     - n/a
     - n/a
     - top-route-4
   * - top-route-5
     - fbc_top
     - GDS, sign-off
     - -50.1
     - -3,067
     - -46.5 (FF)
     - 0
     - 0
     - n/a
     - top-route-5
   * - release-1
     - fbc_tile
     - GDS, sign-off PASS
     - +16.9
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - n/a
     - release-1
   * - top-eco-1
     - fbc_top
     - ECO on top-route-5, three attempts stopped in detailed routing
     - n/a
     - n/a
     - n/a
     - 0
     - up to 1,097,541 in the first pass
     - n/a
     - top-eco
   * - top-eco-2
     - fbc_top
     - ECO on top-route-5, routed again, withdrawn
     - -78.9
     - -13,945
     - -35.5 (FF)
     - 0
     - 0
     - n/a
     - top-eco
   * - top-cts-14
     - fbc_top
     - clock tree, trial with wide leaves cut
     - -13.5
     - -32.2
     - n/a
     - n/a
     - n/a
     - n/a
     - top-eco
   * - top-cts-15
     - fbc_top
     - clock tree, trial with smaller clusters
     - +0.6
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
     - top-eco
   * - top-cts-16
     - fbc_top
     - clock tree, trial with slew-bound leaves
     - n/a
     - n/a
     - n/a (stopped in hold repair)
     - n/a
     - n/a
     - n/a
     - top-clock
   * - top-cts-17
     - fbc_top
     - clock tree, trial with a tile clock trunk
     - +1.2
     - n/a
     - -12.8 (FF)
     - n/a
     - n/a
     - n/a
     - top-clock
   * - top-cts-18
     - fbc_top
     - clock tree, trial with repeated feeds
     - -2.8
     - n/a
     - +7.8 (FF)
     - n/a
     - n/a
     - n/a
     - top-clock
   * - top-gr-1
     - fbc_top
     - global route, repair on its parasitics, every net routed again
     - -100.2
     - -26,475.5
     - -54.4 (FF)
     - 0
     - n/a
     - n/a
     - top-clock
   * - top-gr-2
     - fbc_top
     - global route, one round of repair, incremental routing
     - -157.5
     - -10,978.1
     - -21.0 (FF)
     - not reported
     - n/a
     - n/a
     - top-clock
   * - top-gr-3
     - fbc_top
     - global route, two rounds of repair, incremental routing
     - -119.9
     - -2,827.6
     - -12.8 (FF)
     - not reported
     - n/a
     - n/a
     - top-clock
   * - top-route-6
     - fbc_top
     - GDS, sign-off OPEN
     - -8.4
     - -65.8
     - -21.3 (FF)
     - 0
     - 0
     - 90,669 (77%)
     - top-route-6
   * - top-ir-1
     - fbc_top
     - grid and bump map on top-route-5's routed cells, ir check alone
     - n/a
     - n/a
     - n/a
     - 0 (first global route)
     - n/a
     - n/a
     - top-ir-1
   * - top-route-7
     - fbc_top
     - GDS with the grid of top-ir-1, ir check alone
     - -58.0 (flow report)
     - -6,671.2
     - -46.2 (FF)
     - 0
     - 0
     - n/a
     - top-ir-1
   * - top-cts-19
     - fbc_top
     - clock tree, trial balancing on SS and FF alike
     - -21.0
     - -143.6
     - n/a
     - n/a
     - n/a
     - n/a
     - top-clock
   * - top-cts-20
     - fbc_top
     - clock tree, every balancing feed repeated, timed on global routes
     - n/a
     - n/a
     - -7.9 (FF, lane 7 quad inputs)
     - 0
     - n/a
     - n/a
     - top-clock
   * - top-cts-21
     - fbc_top
     - clock tree, top-cts-20 with the tile trunk cut every 60 um, not kept
     - n/a
     - n/a
     - -2.8 (FF, lane 7 quad inputs)
     - 0
     - n/a
     - n/a
     - top-clock
   * - release-2
     - both
     - ``make signoff`` from a clean checkout, tile SIGNOFF PASS, top SIGNOFF FAIL
     - -61.0
     - -395.0
     - -13.5 (FF)
     - 0
     - 0
     - 119,154
     - release-2
   * - top-route-8
     - fbc_top
     - routing, stopped in the first repair on the global routes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - top-clock
   * - top-eco-3
     - fbc_top
     - ECO stage on release-2's routed database, detailed routing not finished
     - +10.1 (before routing)
     - n/a
     - -14.1 (FF, before routing)
     - n/a
     - n/a
     - n/a
     - top-route-9
   * - top-route-9
     - fbc_top
     - routed, 0 router violations; ECO stage stopped in slew repair (RSZ-3006)
     - -36.5
     - n/a
     - -15.2 (FF)
     - n/a
     - 0
     - n/a
     - top-route-9
   * - top-cts-22
     - fbc_top
     - global routes, balancing with repeated feeds alone, not kept
     - -80.7
     - -8,520.5
     - +4.6 (FF)
     - 0
     - n/a
     - n/a
     - top-clock
   * - release-3
     - both
     - ``make signoff`` from a clean checkout; tile SIGNOFF PASS and release PASS; top routed, ECO routing when recorded
     - -30.0 (top, extracted, before the ECO)
     - -200.7 (top, extracted, before the ECO)
     - -17.9 (top, FF, extracted, before the ECO)
     - 0
     - 0
     - n/a
     - release-3
   * - top-eco-4
     - fbc_top
     - ECO repairs on release-3's routed database, stopped ahead of routing
     - +10.2 (after flavour swaps)
     - 0
     - +1.2 (FF, after hold repair)
     - n/a
     - n/a
     - n/a
     - top-route-10
   * - top-route-10
     - fbc_top
     - route stage of ``c3fc122`` on release-3's tree, 0 router violations; ECO stage routing 242 nets when recorded
     - -36.5 (extracted, before the ECO)
     - -588.1 (extracted, before the ECO)
     - -4.3 (FF, extracted, before the ECO)
     - 0
     - 0
     - n/a
     - top-route-10
   * - top-route-10, flavour-only ECO
     - fbc_top
     - scratch copy of the ECO with swaps alone, final, GDS and sign-off (SIGNOFF FAIL: levels, record; slack, clocks, electrical open)
     - +7.4
     - 0
     - -4.3 (FF)
     - 0
     - 0
     - n/a
     - top-route-10
   * - top-route-11
     - fbc_top
     - clock tree, route and ECO stages of ``1e4b713`` on release-3's placement, 0 router violations; the ECO's sizing stopped on a segmentation fault after its flavour swaps (-28.2 ps)
     - -144.2 (extracted, before the ECO)
     - -8,586.8 (extracted, before the ECO)
     - -12.6 (FF, extracted, before the ECO)
     - 0
     - 0
     - n/a
     - top-route-11
   * - top-route-11, no ECO
     - fbc_top
     - the routed database taken as the ECO's output, final, GDS and sign-off in a scratch folder (SIGNOFF FAIL: slack and clocks open, record against release-2; equiv, gatesim and size pass on a rerun with the synthesized netlist)
     - -143.8
     - n/a
     - -12.6 (FF)
     - 0
     - 0
     - n/a
     - top-route-11
   * - top-eco-6
     - fbc_top
     - ECO stage of ``0f0b678`` on top-route-11's routed database (sizing by replace_cell, 47 nets routed with 62,846 wires held, 0 router violations), final, GDS and sign-off; the whole sign-off in one run ends SIGNOFF FAIL with 27 passed, ``clocks`` open and ``record`` failed
     - +6.7 (sign-off, func)
     - 0
     - +4.3 (FF, sign-off)
     - 0
     - 0
     - n/a
     - top-eco-6
   * - top-cts-23
     - fbc_top
     - clock-tree variant repeating the tree's wires after the delay buffers are out; stopped in the route stage's first round
     - -176.8 (global routes, before repair)
     - -15,038.8 (global routes, before repair)
     - -23.4 (FF, global routes, before repair)
     - 0
     - n/a
     - n/a
     - top-route-12
   * - top-route-12
     - fbc_top
     - clock tree, route and ECO stages of ``a05ee39`` and ``0f0b678`` on release-3's placement, 0 router violations; the ECO's repairs met every margin (+5.0 / +3.5 ps) and its routing stopped in OpenROAD (double free)
     - -151.9 (extracted, before the ECO)
     - -3,294.1 (extracted, before the ECO)
     - -4.6 (FF, extracted, before the ECO)
     - 0
     - 0
     - n/a
     - top-route-12
   * - top-eco-7
     - fbc_top
     - ECO stage of ``f10984f`` and ``e964ced`` on top-route-11's routed database: 7 clock leaves split, 111 tree cells swapped for the port registers, 145 delay cells taken off, 454 nets (507 with those over changed cells) routed with 62,369 wires held, 0 router violations; final, GDS and sign-off
     - -47.8 (sign-off, func)
     - -113.7 (sign-off, func)
     - -7.7 (FF, sign-off)
     - 0
     - 0
     - n/a
     - top-eco-7
   * - release-4
     - both
     - ``make signoff`` from a clean checkout of ``9e31f92``; tile SIGNOFF PASS and release PASS (setup +7.5 ps, hold +7.2 ps at FF); top routed with 0 router violations; ECO repairs met the margins on estimates (setup +4.0 ps, hold +5.1 ps at FF), its routing running when recorded
     - -135.9 (top, extracted, before the ECO)
     - -2,808.6 (top, extracted, before the ECO)
     - -13.6 (top, FF, extracted, before the ECO)
     - 0
     - 0
     - n/a
     - release-4
   * - release-5
     - both
     - ``make signoff`` from a clean checkout of ``b627e21`` brought to ``657a18d``; tile SIGNOFF PASS and release PASS (setup +17.3 ps, hold +8.3 ps at FF); top routed with 0 router violations, two ECO passes; top sign-off: setup -0.7 ps at SS on ``hdr_ready`` (3 endpoints), clocks pass (port registers 30.1 ps at SS), LVS and DRC clean after the M2-pin fix; SIGNOFF FAIL with 27 passed (slack, and clocks only for its stale pending row)
     - -0.7 (top, sign-off)
     - -0.9 (top, sign-off)
     - +5.6 (top, FF, ECO stage's timing)
     - 0
     - 0
     - 119,154
     - release-5
   * - release-6
     - both
     - ``make signoff`` of ``219d86b`` (register port without a core reset on its core side) brought to ``36e8821``, the tile's build folder taken over from release-5; tile SIGNOFF PASS and release PASS as in release-5; top ECO in two passes with routing in rounds; top sign-off: setup +10.7 ps at SS, hold +3.2 ps at FF, port registers 35.2 ps at SS, clock slew 47.9 ps; 28 checks pass and ``slack`` fails only on its stale pending row, which is removed
     - +10.7 (top, sign-off)
     - 0
     - +3.2 (top, FF, sign-off)
     - 0
     - 0
     - 119,154
     - release-6
