tile-cts-1 and tile-cts-2: clock tree and hold margin
=====================================================

These runs were made on commit bb61462 with the back-end stages added and not
yet committed. The clock tree was built on the placed tile (7,328 scan flops, 24 clock gates)
with RVT buffers (``BUFx4``, ``BUFx8``, ``BUFx12``) and clock wires estimated
on M5. The constraints were then read again, so that the port budgets count
from the mean arrival of the built tree, and setup was repaired at SS and hold
at FF in one session with both corners loaded.

The first build stopped inside the tree builder:

.. code-block:: text

   [ERROR CTS-0118] No phyiscal master cell found for dummy cell INVx6_ASAP7_75t_L.

With the fast corner's Liberty loaded beside the slow one, the builder finds no
master for its dummy loads. The tree is now built without them
(``-dont_use_dummy_load``).

tile-cts-1 then met setup with +19.6 ps but took 7,998 hold buffers
(``BUFx2``) with a hold margin of 20 ps, and the area rose from 5,117 to
5,934 um2 (66%). Almost all of them sat on shift paths (flop Q to the next
flop's SI) at FF. Before repair the fast corner had this spread of hold slack,
with the scan enable free:

.. list-table::
   :header-rows: 1

   * - Endpoints with hold slack below
     - 0 ps
     - 5 ps
     - 10 ps
     - 20 ps
   * - FF
     - 418
     - 1,352
     - 3,612
     - 4,922
   * - SS
     - 161
     - 177
     - 190
     - 409

The margin, not the misses, set the buffer count. The margin is now 10 ps at
the tree and 5 ps at global route. It covers the step from estimated to
extracted wires and the few picoseconds that flat timing of the top loses
inside the tile.

Three leaf clusterings were compared on the same placement, before repair:

.. list-table::
   :header-rows: 1

   * - Clustering
     - Tree cells
     - Tree area (um2)
     - Mean latency SS (ps)
     - Spread SS (ps)
     - Setup before repair (ps)
   * - automatic
     - 1,152
     - 128
     - 336
     - 320 to 351
     - -39.1
   * - 20 sinks within 60 um
     - 714
     - 84
     - 314
     - 291 to 337
     - -26.0
   * - 30 sinks within 80 um
     - 634
     - 76
     - 327
     - 297 to 369
     - -45.2

Clusters of 20 sinks within 60 um are used. The port registers lie within
12.6 ps of the mean arrival at SS and 8.4 ps at FF.

tile-cts-2, with both changes, inserted 3,878 hold buffers and ended at 5,545
um2 (61%), setup +7.8 ps, TNS 0, hold +6.5 ps at FF. Before repair, 24
endpoints missed setup by up to 6.2 ps, all of them body output registers
behind ``body_ready``, which the tree's port budgets had moved. The placement
had +27.6 ps.

Not checked at this stage: routed parasitics, the TT corner and the sleep and
shift modes, which sign-off times.
