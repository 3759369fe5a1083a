top-cts-16 to top-cts-18 and top-gr-1 to top-gr-3: clock tree and repair on the routes
=========================================================================================

These trials ran the top's clock-tree stage and the global-routing part of
its routing stage on the placed database of top-route-5 (old RTL, old grid),
each under its own folder, to find the causes behind the clock slew, the late
balancing groups and the timing that the routes took away (record
top-route-5). What they found went into the flow of commit ``90bd869`` and
run top-route-6.

Clock tree
----------

All three trials build the tree with clusters of 12 sinks within 40 um and
then cut every leaf whose clock pins see more than 40 ps of slew at SS on
placement estimates, or whose sinks spread over more than 50 um. Two passes
cut 22 and then 2 leaves with 30 buffers; the worst was one of lane 7's quad
pin-register leaves:

.. code-block:: text

   cts: leaf clknet_4_10__leaf_g_lane\[7\].u_lane.u_quad_slice.pin_clk, 10 sinks over 102.5 um at 153.6 ps, cut in 4
   cts: pass 1, 22 leaves cut, 28 buffers added in all
   cts: pass 2, 2 leaves cut, 30 buffers added in all

In top-cts-16 the balancing step fed late branches from earlier nets as
before. It moved the same clock gate up to seven times, once for each late
group below it, each time from a farther net: lane 1's issue gate ended on
the root net, 281 um away. The extra wire slowed everything on those nets,
and lanes 0 and 1's tile pins went from 450 to 564 and 552 ps. The groups
ended between 648.4 and 861.9 ps. top-cts-15 used the same clusters and left
a group about 125 ps late; its database was not traced again, but this trial
shows the same result with the cause in its log.

top-cts-17 feeds each late node once, from the nearest net that is early
enough with the wire to it counted, within 100 um, and gives the eight tile
clock gates a trunk of their own (seven BUFx16f buffers that halve the gates
along the spine). The tile pins then arrive together (406.1 to 407.7 ps), but
lane 7's quad pin gate found no earlier net within 100 um, and its groups
stayed at 783 ps.

top-cts-18 reaches up to 250 um, with a BUFx12 repeater in the middle of any
feed over 60 um (wire counted as 0.0017 ps/um2 at SS, the repeater as 35 ps):

.. list-table::
   :header-rows: 1

   * - Trial
     - Groups after balancing (ps, SS)
     - Balancing buffers
     - Setup / hold before repair (ps)
     - After repair (ps)
     - Hold cells
   * - top-cts-16
     - 648.4 to 861.9
     - 949
     - -133.0 / -88.0
     - stopped
     - 6,428 (stopped)
   * - top-cts-17
     - 608.9 to 783.4
     - 846
     - -119.4 / -123.7
     - +1.2 / -12.8 at FF
     - 6,154
   * - top-cts-18
     - 612.1 to 709.2
     - 643
     - -123.6 / -65.7
     - -2.8 / +7.8 at FF
     - 5,677

Repair on the global routes
---------------------------

The routing stage of top-route-5 repaired hold on placement estimates and
routed every net again afterwards. top-gr-1 repaired setup and hold on the
parasitics of the first global routes, written out and read back (nets that a
repair changes take placement estimates), on top-cts-18's database. The
repair met setup (+9.6 ps) and left hold at -12.1 ps, with 2,407 delay cells.
Routing every net again then took it all back: setup -100.2 ps (TNS
-26.5 ns), hold -53.4 ps at SS. Between the two routings the clock pins moved
by +18.1 ps on average (5% to 95%: -12.7 to +68.6 ps, the tile pins of lanes
0 and 1 by +78.4 ps).

top-gr-2 routed the repaired nets again in FastRoute's incremental mode,
which keeps every other route: the clock pins moved by -4.9 ps on average
(-28.2 to +13.8 ps, at most +45.3 ps), but the nets that the legalization
moved took detours, and setup read -157.5 ps (TNS -11.0 ns) on the core
reset synchronizer's path to lane 0's tile clock enable. top-gr-3 added a
second round of repair on the new routes: setup -119.9 ps (TNS -2.8 ns), hold
-11.8 ps at SS and -12.8 ps at FF on lane 7's quad inputs.

The routing stage now runs two such rounds, and the clock-tree stage fixes
the tree's cells in place, so that the legalization after each repair leaves
the clock nets where the tree was timed. On top-route-6 the rounds end at
-10.9 ps of setup (TNS -38.1 ps) before detailed routing (record
top-route-6).

Not checked in these trials: detailed routing and extraction, and the hold
at lane 7's quad inputs, which the repair left at -12.8 ps without inserting
a cell on those paths.

Both corners weighed alike (top-cts-19)
---------------------------------------

After top-route-6, a trial of the clock-tree stage on its placed database
weighed each group's arrival at SS and at FF alike (the FF arrival scaled to
SS by the ratio of the flops' mean arrivals, the tile counted with its own
insertion delay at each corner). It made the tree and its repair no better
than SS alone, and was not kept:

.. list-table::
   :header-rows: 1

   * - Balancing on
     - Groups after balancing
     - Balancing buffers
     - Setup / hold before repair (ps)
     - Setup after repair (ps)
     - Hold endpoints, hold cells
   * - SS (top-route-6)
     - 667.9 to 711.4 ps at SS
     - 926
     - -72.6 / -50.4
     - -10.4
     - 5,678, 5,537
   * - SS and FF alike (top-cts-19)
     - 672.4 to 739.4 ps, weighed
     - 661
     - -82.6 / -54.8
     - -21.0
     - 5,983, 5,811

The tiles stay the latest groups in both, so the target follows them; the
weighing moved delay off the early groups rather than matching the wire-fed
branches at FF. Not checked: routing and extraction of the trial.

Repeated feeds, timed on global routes (top-cts-20 and top-cts-21)
------------------------------------------------------------------

On top-route-7 the balancing fed lane 7's quad pin clock gate from a net
48 um away without a repeater (the repeat length was 60 um). That net
carried two more feeds and 185.5 um of routed wire, and the feed took
33.1 ps with 113.8 ps of slew at SS where the balancing counted 3.9 ps
(record top-ir-1). In top-cts-20 every feed starts at a BUFx12 beside its
source buffer, so the earlier net takes one buffer input, and the delay
counted for a feed is 40 ps plus 0.1 ps/um for the repeater's load plus the
wire's own term. top-cts-21 also cut the tile trunk's wires into pieces of at
most 60 um.

Both trials rebuilt the clock-tree stage from top-route-7's placed database
at 3 threads and were timed by ``scripts/clock_on_routes.tcl``: global
routing with the route stage's settings, its parasitics, then the
constraints. The baseline is top-route-7's own tree; the stage rebuilt from
the committed balancing gives an identical log and figures. Offsets are from
the mean arrival of the top's registers, SS / FF:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-7
     - top-cts-20
     - top-cts-21
   * - Port registers, farthest from the mean
     - 47.8 / 46.1 ps
     - 27.2 / 31.5 ps
     - 69.0 / 67.1 ps
   * - Lane 7's quad pin registers, mean offset
     - +31.0 / +37.0 ps
     - +14.4 / +8.3 ps
     - +2.1 / -1.0 ps
   * - Header outputs (479), mean offset at FF
     - +41.5 ps
     - +11.7 ps
     - +56.7 ps
   * - Tile clock pins, spread
     - 48.6 / 40.7 ps
     - 28.7 / 23.5 ps
     - 42.9 / 34.6 ps
   * - Worst clock slew
     - 152.6 / 94.0 ps
     - 152.6 / 92.2 ps
     - 152.8 / 71.5 ps
   * - Lane 7's quad input hold at FF, before the route stage's repair
     - -44.0 ps
     - -7.9 ps
     - -2.8 ps
   * - Balancing buffers
     - 866
     - 735
     - n/a

top-cts-20 went into commit ``bad212a``. top-cts-21 was not kept: the
trunk pieces east of the spine's middle still took 15 to 22 ps more a stage,
and a leaf feed that neither trial changed took 133.8 ps against 87.1 ps.
One global routing moved the arrivals of unchanged branches by -12 to +90 ps
(standard deviation 23.6 ps) between the two trials, which is as large as
most of the gains, so these figures judge the direction of a change and not
its size. The worst clock slew, an SRAM write clock of lane 2, is unchanged.
The route stage's clock layer range reaches only the tree's upper nets (the
leaf nets route from M2), which this trial did not change. Not checked:
detailed routing, extraction and TT.

Both changes in a routed run (top-route-8)
------------------------------------------

top-route-8 rebuilt the top from synthesis at 8 threads with top-cts-20's
repeated feeds and one more change: the core reset synchronizer's clock
group took no balancing delay, since its output was the worst setup path on
the global routes of top-route-7 (-30.5 ps) and of release-2 (-139.8 ps,
launched 94 ps after its capture flop). The tree stage ended at +3.1 ps of
setup and -2.2 ps of hold on placement estimates (release-2: -11.1 and
-37.3 ps), with the reset synchronizer's groups held at 616 to 629 ps
against a target of 668 ps. On the global routes it fell apart:

.. list-table::
   :header-rows: 1

   * - First repair on the global routes
     - release-2
     - top-route-8
   * - Setup WNS / TNS before it
     - -90.8 ps / -16.0 ns
     - -123.7 ps / -39.7 ns
   * - Hold endpoints, hold buffers placed
     - 1,989, 1,497
     - 3,776, 4,015
   * - Cells moved off the tiles
     - 6
     - 534

FastRoute's incremental routing of the repaired placement then ran for 55
minutes on one core without finishing (release-2's whole routing repair took
11), and the run was stopped. Which change caused the hold misses on the
routes was not separated. Both were taken out again (commit ``5598a48``), so
the tree is release-2's.

Repeated feeds alone (top-cts-22)
---------------------------------

top-route-8 combined the repeated feeds of top-cts-20 with an early reset
group and did not converge, and the two changes were not separated there.
top-cts-22 ran the top from synthesis to the global routes at commit
``8a4ed48`` with the balancing of commit ``bad212a`` (repeated feeds) and
nothing else changed, at 4 threads beside release-3, from release-3's tile.
It was stopped once the route stage had written its global-route database,
and compared with release-3's own top at the same point. Both trees were
timed again by ``scripts/clock_on_routes.tcl`` on a global routing of their
own. Offsets are from the mean arrival of the top's registers, SS / FF:

.. list-table::
   :header-rows: 1

   * - Figure
     - release-3 (balancing of ``8a4ed48``)
     - top-cts-22 (repeated feeds)
   * - Balancing buffers
     - 844
     - 744
   * - Hold buffers in the clock-tree stage
     - 4,942
     - 4,882
   * - Setup at the end of the clock-tree stage, placement estimates
     - 0.0 ps
     - -118.7 ps (TNS -1.68 ns)
   * - Route stage, hold buffers in its two rounds
     - 2,803 and 61
     - 2,392 and 36
   * - Route stage, ahead of detailed routing: setup WNS / TNS
     - -52.8 ps / -2.05 ns
     - -80.7 ps / -8.52 ns
   * - Route stage, hold left after its last repair
     - -22.6 ps at FF (lane 7's quad inputs)
     - met, +4.6 ps at FF
   * - Port registers, farthest from the mean
     - +45.9 / +52.6 ps
     - +67.3 / +62.2 ps
   * - Same, without lane 6's three valid flops
     - +45.9 / +52.6 ps
     - +35.2 / +40.3 ps
   * - Header outputs (479), farthest
     - +36.0 / +45.2 ps
     - -7.8 / +24.2 ps
   * - Body outputs (2,744), farthest
     - +45.9 / +52.6 ps
     - +27.4 / +39.0 ps
   * - Lane 7's quad pin registers, mean offset
     - +24.6 / +33.4 ps
     - +2.7 / +1.0 ps
   * - Tile clock pins, spread
     - 34.9 / 28.7 ps
     - 57.7 / 47.8 ps
   * - Worst clock slew
     - 152.2 / 129.1 ps
     - 152.6 / 95.7 ps

The repeated feeds again bring the header, body and lane 7 registers
towards the mean, as in top-cts-20, and their hold repair on the global
routes finishes. Two things go the other way: lane 6's quad valid flops
(``pin_valid``, ``skid_valid``, ``out_valid``) sit 67 ps late, and the tile
clock pins spread 23 ps wider. Traced at SS on the global routes, lane 6's
valid flops hang on leaf ``clkbuf_leaf_160_clk_core_regs``, fed through one
balancing buffer, ``clkbuf_balance_390`` (BUFx2), from the 36.5 fF net of
``clkbuf_5_22_0_clk_core_regs``; that stage, the wire to the buffer and the
buffer, takes 168.3 ps, and the flops' clock arrives at 775.9 ps.

That stage was traced once more on top-cts-22's tree, with placement
estimates and then on a global routing with the route stage's layer
settings (``set_routing_layers -clock M4-M8``):

.. list-table::
   :header-rows: 1

   * - ``clknet_5_22_0_clk_core_regs`` (a BUFx12 into 8 balancing BUFx2)
     - Placement estimate
     - Global routes
   * - Wire capacitance
     - 24.2 fF
     - 32.5 fF
   * - Slew at ``clkbuf_balance_390/A``, SS
     - 107.9 ps
     - 287.6 ps
   * - Arrival at ``clkbuf_leaf_160_clk_core_regs/Y``, SS
     - 653.2 ps
     - 803.8 ps

The global router gave the net 206.9 um of wire, 67.3 um of it on M2 and
73.0 um on M3, 20.0 um on M4 and 46.7 um on M5, although it clocks no
register and the clock layer range starts at M4. Over the whole tree, on
one more global routing of the same database, the range mostly holds:

.. list-table::
   :header-rows: 1

   * - Clock nets
     - Nets
     - Wire
     - On M2 and M3
   * - driving only buffers
     - 1,110
     - 14,664 um
     - 451 um (3%); 7 nets over 5 um, the worst this one (129.4 of 202.4 um)
   * - driving a register, clock gate, SRAM or tile
     - 1,307
     - 29,732 um
     - 25,518 um (86%)

Why the range does not hold on those seven nets was not found. The second
row is as OpenROAD's global router intends (its clock layer range is for
nets that clock no register, ``GlobalRouter::isNonLeafClock`` in its
source), so the leaf nets, two thirds of the clock wire, route on M2 and
M3. Which resistance the tree's estimates give the leaf nets (the clock
setting at M5 or the signal setting) was not checked here. A balancing buffer placed beside its
node leaves the whole wire from the parent to its input, so one BUFx12
drives eight such wires over about 75 um. Setup on
the global routes is also worse;
its worst path (lane 4's ``out_data[145]`` into the slot ``present`` flags)
starts with a 130 ps delay cell (``hold17420``, HB4) that the clock-tree
stage's hold repair put on the flop's output, ahead of the setup-critical
cone. The clock-tree stage had met setup on estimates before its hold
repair and ended at -118.7 ps after it, so the hold repair, not the tree,
costs that setup. Not kept: the change was not taken into the flow, since
its routed setup and the tile spread are worse, and one routed run does
not separate the tree's part from the global router's variation (about
24 ps standard deviation, record top-cts-20).
