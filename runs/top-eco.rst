top-eco-1 and top-eco-2: repair on the routed top's extracted wires
===================================================================

The top's misses on top-route-5 came from repairing hold on placement
estimates while the routes, and above all the clock nets, came out otherwise
(record top-route-5). The new ECO stage (``flow/top/eco.tcl``) starts from the
routed database of top-route-5, extracts it with the kit's rules, and repairs
on those parasitics: every net the repair leaves alone keeps its extracted
values, and only the nets that it changes are estimated from their placement.
Read so, the routed top matched the flow's own final report exactly:

.. code-block:: text

   eco: before, on extracted wires
   worst slack max -58.2
   worst slack min -46.5
   tns max -4202.5

Three attempts (top-eco-1) were stopped in detailed routing, and the fourth
(top-eco-2) routed clean but made setup worse. The stage was withdrawn
(it stands in commit ``346690a``), and the top's final stage reads the
routing stage's database again.

Clock leaves split
------------------

The first attempt also split the ten clock leaves of the ungated register
tree whose 10 to 20 sinks spread over 96 to 167 um, the cause of the clock
slew miss at TT (175.8 ps against 60 ps on 200 pins). Each leaf got a copy of
its buffer for every 60 um, on the same parent net. Timed with the split nets
on placement estimates, the top then read -104.9 ps of setup and -87.3 ps of
hold, and the setup repair stopped at -94.0 ps on the power sequencer's
counter. The split moves whole leaf groups earlier or later by more than the
balancing step allowed for, so it belongs in the clock-tree stage, ahead of
balancing and hold repair, and was taken out of the ECO.

Touched nets alone
------------------

Two attempts kept the wires of every net that the repair left alone and gave
guides to the changed nets alone. A trial with 20 nets dropped routed clean
enough (700 violations after the first pass, in 19 minutes). With the real
repair, over a thousand hold buffers stood under the wires of other nets,
which had no guides to move in, and the first pass of the detailed router
diverged:

.. code-block:: text

   eco: 1157 cells added, moved or resized, 2333 nets to route again
       Completing 20% with 356266 violations.

With guides on every net, the router routes the whole top again.

Every net routed again (top-eco-2)
----------------------------------

The fourth attempt repaired as before, with 10 ps of hold margin, then dropped
every wire and routed the top again from the global router with the routing
stage's layers and adjustments. The repair itself met its margins on the
extracted wires: setup +5.0 ps after 43 cells were resized and 7 buffers
removed, and hold +9.7 ps after 1,244 hold buffers (1,428 endpoints had
missed). Global routing ended with no overflow, and the detailed router
finished in 91 minutes on eight threads with no violation (17,161 after the
first pass) and 737,664 um of wire. Extracted again, the top read:

.. list-table::
   :header-rows: 1

   * - Extracted, flow's own report
     - top-route-5
     - top-eco-2
   * - setup at SS, WNS / TNS
     - -58.2 ps / -4.2 ns
     - -78.9 ps / -13.9 ns
   * - hold at FF, worst
     - -46.5 ps
     - -35.5 ps
   * - pins over the slew limit
     - 110, worst 436 ps
     - 56, worst 443 ps

The new routes moved the clock again. The worst setup path runs from
``quad1_data[91]`` through two of the tree-stage delay cells (261 ps) to
lane 1's pin register, whose clock now arrives 155 ps ahead of the port
budget's reference register at SS. The long nets near the root of the core
clock tree (one carries 43 ps of wire delay and a 157 ps slew at its load)
take other layers and detours on every routing, so a repair on one routing
does not hold on the next. The header lines into the east block still break
the slew limit, on another bit (a weak delay cell drives twelve entries).

The ECO therefore needs the clock routes held: the clock nets routed first,
on the layers and widths the tree is estimated with, and kept through the
repair and the routing of the signal nets. That is the next step for the
top's timing.

Leaves cut in the clock-tree stage (trial top-cts-14)
-----------------------------------------------------

A trial of the clock-tree stage on the placement of top-route-5 cut the same
leaves right after the tree builder, ahead of balancing and repair, in a
scratch copy of the stage (not committed). The wide leaves are the builder's
own: they stand in its output before the balancing step touches the tree.
Every figure is on placement estimates at SS:

.. list-table::
   :header-rows: 1

   * - Clock-tree stage
     - top-route-5
     - top-cts-14 (trial)
   * - leaves cut
     - none
     - 12, with 19 buffers
   * - flop groups after balancing
     - 674.8 to 731.1 ps
     - 674.1 to 728.5 ps
   * - setup after repair, WNS / TNS
     - -24.1 / -93.9 ps
     - -13.5 / -32.2 ps
   * - hold buffers inserted
     - 2,589
     - 1,860
   * - worst register clock slew
     - 177.2 ps (lane 2's tile clock enable)
     - 131.0 ps (the same flop, on a cut group)

The cut removes about a quarter of the slew but not all of it. The leaves of
lane 7's quad-pin registers (up to 116 ps) were not cut, because they span
under 80 um, and one cut group still joins flops 60 um apart across the leaf's
shorter side. The next clock-tree run should bound each leaf by the slew that
it gives, not by its span alone.

The tree builder's clustering was then tried alone on the same placement,
with the clock tree built and nothing after it, counting the clock nets that
drive 10 or more sinks over more than 80 um:

.. list-table::
   :header-rows: 1

   * - Sinks a cluster / diameter
     - Clock buffers
     - Wide nets
     - Widest
   * - 20 / 60 um (the stage's setting)
     - 1,412
     - 11
     - 165.5 um
   * - 20 / 30 um
     - 1,417
     - 4
     - 163.6 um
   * - 12 / 40 um
     - 1,519
     - 3
     - 101.7 um
   * - 10 / 30 um
     - 1,563
     - 2
     - 102.2 um

The whole clock-tree stage then ran once with clusters of 12 sinks within
40 um and the three wide leaves left cut (trial top-cts-15, not committed).
Setup after repair met on placement estimates (+0.6 ps, TNS 0, against -24.1
ps), and the worst register clock slew fell from 177.2 to 116.2 ps at SS,
now on lane 7's quad-pin leaves of up to 19 sinks, which the builder clusters
apart from the register tree. The balancing step, however, left one or more
groups at up to 858.1 ps against a target near 732 ps, which it found no
earlier net to feed from:

.. code-block:: text

   balance: pass 1, 1199 groups from 465.7 to 866.9 ps, target 711.2 ps, 418 buffers added
   balance: after, 1199 groups from 667.2 to 858.1 ps, 790 buffers in all

That late group has to be found and fed earlier before the setting is taken
into the flow.
