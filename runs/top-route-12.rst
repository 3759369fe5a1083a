top-route-12: repeated clock wires and spread hold chains
=========================================================

top-route-12 is the top's clock-tree, route and ECO stages of commit
``a05ee39`` with the ECO stage of ``0f0b678``, run in a copy of release-3's
build folder on release-3's tile and placement. The clock-tree stage ran
at 6 threads, the route and ECO stages at 12. The clock-tree stage was
started at 12:33 UTC and detailed routing ended at 15:13 UTC.

Cause
-----

On top-route-11 the clock nets kept close to their placement estimates on
the global routes, 0.6 ps apart on average over 2,779 nets, except a few
long ones. The trunk's root net (two branches of 148 um) went from 39.2 to
120.3 ps with a 361 ps edge, ``clknet_1_1_2_clk_core`` (186 um) from 31.6 to
90.9 ps and ``clknet_leaf_12_clk_core`` (208 um) from 20.1 to 52.4 ps. The
extracted root net had 7.6 kOhm and 57 fF. The east tiles, behind the root
net's east branch, were clocked 38 ps after the west ones on the routes.

Lanes 4 and 5's quad inputs missed setup by up to 144 ps on the routes. The
route stage had moved each hold chain beside its load, so the port drove
27.6 fF of wire to its first delay cell with a 250 ps edge.

Changes
-------

* Each trunk branch longer than 75 um is repeated along its line with the
  trunk's buffer (3 repeaters on this floorplan).
* ``repair_clock_nets -max_wire_length 70`` repeats the tree's long wires
  after the leaves are cut and ahead of balancing (21 buffers in 18 nets).
* New hold buffers in the clock-tree and route stages are placed at even
  steps between their driver and their loads, not beside the loads.
* The ECO stage sizes by ``replace_cell`` and routes only the changed nets
  with every other wire held (record top-eco-6).

Clock-tree stage
----------------

.. code-block:: text

   balance: 7 trunk buffers and 3 repeaters feed the 8 tile clock gates
   balance: pass 1, 1230 groups from 446.9 to 702.8 ps, target 702.8 ps, 529 buffers added
   balance: after, 1230 groups from 698.6 to 737.9 ps, 900 buffers in all
   cts: 6 clock nets span over 140 um
   clocks: mean arrival 717.0 ps at 11724 flops of the core clock
   clocks: g_lane[0].u_tile/clk at 383.8 ps, its registers at 681.7 ps, -35.3 ps from the mean
   hold: 5854 new hold buffers spread between their drivers and loads

Three of the six nets over 140 um are the trunk's stars, whose two arms
are about 74 um each. The other three (``clknet_leaf_12_clk_core``
206.8 um, ``clknet_1_1_2_clk_core`` 147.8 um, ``net9763`` 161.2 um) were
lengthened after the repeating, when the balancing takes out the tree
builder's delay buffers and hangs their loads on the nets above. A variant
that repeats after that step (top-cts-23, below) left only the trunk's
stars.

Global routes
-------------

.. list-table::
   :header-rows: 1

   * - Figure (SS setup, FF hold)
     - top-route-11
     - top-route-12
   * - Tile clock pins, west to east
     - 480.4 to 542.5 ps (62 ps)
     - 408.5 to 437.2 ps (29 ps)
   * - Top's register tree, mean
     - 794.0 ps
     - 775.8 ps
   * - Round 1, before repair: setup / TNS / hold
     - -218.9 / -49,791 ps / -94.5 ps
     - -153.3 / -22,958 ps / -46.6 ps
   * - Round 2, before repair: setup / TNS / hold
     - -183.3 / -53,488 ps / -27.3 ps
     - -168.9 / -15,132 ps / -8.9 ps
   * - Before detailed routing: setup / TNS / hold
     - -185.5 / -14,203 ps / -20.3 ps
     - -185.1 / -4,656 ps / +5.4 ps
   * - Overflow
     - 0
     - 0

The global routes still read the register tree about 59 ps later than the
placement estimates (717.0 against 775.8 ps), as on top-route-11 (736.6
against 794.0 ps), whose extracted mean was 706.9 ps. The tiles therefore
read 41 to 69 ps early on the global routes, and the route stage's repairs
answer that reading. The worst path before detailed routing is
``hdr_ready`` to the header cache's ``queue_select`` flops, through a
182.7 ps HB4 hold cell on the input's shared net.

Detailed routing took 1 h 52 min at 12 threads (24.1 GB peak) and left 0
violations.

After routing
-------------

.. code-block:: text

   eco: before, setup at SS: worst -151.9 ps, total -3294.1 ps, 92 endpoints failing
   eco: before, hold at FF: worst -4.6 ps, total -13.5 ps, 5 endpoints failing
   eco: before, hold at SS: worst 6.7 ps, total 0.0 ps, 0 endpoints failing
   eco: before, 0 pins over the slew, capacitance or fanout limit

Against top-route-11's extracted database (-144.2 ps, 351 endpoints, TNS
-8,587 ps, hold -12.6 ps at FF) the worst setup path is a little worse and
the rest much better. The worst is the same ``hdr_ready`` path: its capture
flop is clocked at 599.7 ps with the early derate, against the port
budget's reference register at 705.0 ps with the late one, and the HB4
takes 176 ps. The 5% derates alone part the two by about 70 ps at this
insertion delay.

ECO stage
---------

.. code-block:: text

   flavour: 529 cells swapped to a faster flavour, 0 taken back for hold
   eco: after flavour swaps, setup at SS: worst -24.8 ps, total -244.3 ps, 16 endpoints failing
   sizing: 4 cells sized up, 72 sizes refused for hold or other paths
   eco: after hold repair and flavour swaps, setup at SS: worst 5.0 ps, total 0.0 ps, 0 endpoints failing
   eco: after hold repair and flavour swaps, hold at FF: worst 3.5 ps, total 0.0 ps, 0 endpoints failing
   eco: after hold repair and flavour swaps, hold at SS: worst 6.7 ps, total 0.0 ps, 0 endpoints failing
   eco: 19 cells added, 464 resized (459 of them in flavour alone), 11 moved, 0 removed
   eco: 73 nets to route again

The repairs met every margin before routing. The ECO's routing then
stopped in OpenROAD: four cells on nets to route had no other instance of
their master to copy pin access from, so the router searched pin access
itself, and after it reported 0 violations the session ended with
``double free or corruption (!prev)`` (signal 6), twice in the same way. A
third attempt in a scratch copy ran OpenROAD's ``pin_access`` ahead of the
router instead, and stopped the same way as soon as pin access was
complete. The stage copies access points into the database for the cells
that have a class, and the router's own pin access then runs beside them,
which may be the cause; it was not traced further. top-route-12 therefore
has no ECO database, no final stage and no sign-off.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   double free or corruption (!prev)
   Signal 6 received

A fourth attempt, in a later session, tested that cause: the ECO's routing
script was changed to copy no access point at all when a cell on a net to
route has no class, so that the router found pin access for every cell
itself (4 threads, the held wires and the nets to route as before). The
router again reached 0 violations after 11.1 minutes, and the session
then stopped on a segmentation fault inside ``detailed_route``:

.. code-block:: text

   eco route: 35 placed, moved or resized cells, 4 without a class, one of them on a routed net, so no pin access is copied
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 00:39:39, elapsed time = 00:11:08, memory = 5502.53 (MB), peak = 6192.25 (MB)
   Signal 11 received
   malloc_consolidate(): unaligned fastbin chunk detected
   Signal 6 received

So the copied access points are not the cause: the router's own pin
access on this database, with the other nets held as special wiring,
ends in a corrupted heap once routing is done. The change was not kept.
The one ECO that routed (top-eco-6) copied access for every cell and ran
the router without its pin access.

top-cts-23: repeating after the delay buffers are out
-----------------------------------------------------

A variant of the clock-tree stage, run beside top-route-12 at 4 threads on
the same placement, called ``repair_clock_nets`` inside the balancing step
after the tree builder's delay buffers are taken out. It repeated 20 nets
with 32 buffers and left only the trunk's three stars over 140 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-12
     - top-cts-23
   * - Balancing buffers, group spread after balancing
     - 900, 698.6 to 737.9 ps
     - 1,114, 712.4 to 752.5 ps
   * - Hold buffers at the clock-tree stage
     - 4,258
     - 3,472
   * - Setup at the end of the stage (estimates)
     - -159.7 ps, TNS -3,204 ps
     - -177.1 ps, TNS -2,744 ps
   * - Tile clock pins on the global routes, west to east
     - 409.3 to 436.4 ps
     - 423.3 to 494.5 ps
   * - Global routes, round 1 before repair: setup / TNS / hold
     - -153.3 / -22,958 ps / -46.6 ps
     - -176.8 / -15,039 ps / -23.4 ps

Its trunk was the same as top-route-12's, yet its east tiles read 70 ps
after the west ones on the global routes, against 27 ps. The trunk's
routes move with the nets around them in the spine, so one routing of the
same trunk does not predict the next. It was stopped in the route stage's
first round, ahead of detailed routing, so that one top routed at a time.
