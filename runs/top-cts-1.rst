top-cts-1 to top-cts-6: the top's clock tree
============================================

The top's first trees were built on copies of the placed top, outside
``build/``, while the stage was written (commits b97ff69 to 48dcbe1, with the
stage's script not yet committed in the first runs). Each run stopped after
the tree and before repair, except where a repair is named. Arrivals are at
SS on placement estimates, with clock wires estimated on M5.

top-cts-1 let the tree builder count the tile's insertion delay from its view
(300 ps at SS) and balance it against the flops. It did so with 145 delay
buffers at the root of the register tree, and the flops arrived at a mean of
839 ps. Two kinds of path then failed by far more than repair could mend:

.. code-block:: text

   g_lane[0].u_tile_icg.u_cell (clock gating check)   -363.5 ps   enable from the sequencer
   g_lane[4].u_lane.u_staging_high.u_macro (hold, FF) -140.1 ps   write data against a late SRAM clock

The tile's clock gate must be clocked a tile insertion delay ahead of the
flops, so its enable cannot also cross the die from the sequencer in the same
cycle. Commit c87fa39 registers the enable again beside each gate and places
that flop and its inverter next to it. The first attempt placed them in the
floorplan, where the scan swap, which makes each flop anew, lost their place;
they are now placed before global placement. The SRAM clock pins were hung on
the nearest register leaf, 78 ps of wire from some of them; each SRAM now has
its own buffer.

top-cts-2 and top-cts-3 compared the builder with and without the tile's
insertion delay (top-cts-3 with ``-no_insertion_delay``). Spread of the flops'
arrivals:

.. list-table::
   :header-rows: 1

   * - Run
     - Mean (ps)
     - 5th to 95th percentile (ps)
     - Delay buffers
   * - top-cts-2, insertion delay counted
     - 880.5
     - 828 to 968
     - 141
   * - top-cts-3, insertion delay left out
     - 655.0
     - 505 to 758
     - 0

Neither tree was usable: skew of 140 to 250 ps between subtrees, and the
builder's delay buffers below the clock gates left some gates 300 ps ahead
of their flops. ``-balance_levels`` changed nothing.

top-cts-4 and top-cts-5 added a balancing step (``flow/top/balance.tcl``).
Delaying each early sink group towards the 90th percentile brought the
spread to 926 to 990 ps, with 2,619 buffers, or 1,308 when clock gates were
delayed first. Taking the builder's delay buffers out, feeding each late
branch and each tile gate from the nearest earlier ungated buffer, and putting
delay back as high in the tree as every group below allows, gave 775 to 800
ps with 779 buffers. The tile pins then arrive about 300 ps ahead of the flops.

The worst setup path of top-cts-5 was a quad valid into its skid slice's
clock gate (-211.5 ps): the gate sits above four levels of its own subtree,
170 ps ahead of its flops, and the port's 400 ps input delay leaves no time
for that. Commit d29f474 gates the slices' clocks from registered state and
moves the port terms onto hold muxes. This added 9,000 cells to the lanes
(the top's synthesis rose from 37,166 to 46,456 cells).

top-cts-6 is the first tree built by ``make`` (commit 41045b7, on top-place-5):

.. code-block:: text

   clocks: SS mean arrival 851.7 ps at 10337 flops of the core clock   (builder)
   balance: 132 delay buffers of the tree builder taken out
   balance: after, 971 groups from 679.8 to 742.2 ps, 707 buffers in all
   clocks: SS mean arrival 702.1 ps at 10337 flops of the core clock

The flops then spread from 689 to 714 ps (5th to 95th percentile), and the
tile pins arrive at 395 to 441 ps, 261 to 307 ps ahead of the flops' mean.
Before repair, setup was -183.9 ps (a spine stage's enable into its clock
gate) and hold -52.9 ps. The remaining setup misses are mostly the new hold
muxes of the body slices, whose select comes from ``bodyL_ready`` with its
400 ps input delay.
