top-route-4: global routing with M7 open over the tiles
========================================================

top-route-4 is a set of global routing runs on the clock-tree database of
top-cts-13 (commit ``4b8e209``), to find why the routers turned wires aside
in top-route-3, and a trial of the routing stage up to detailed routing.

FastRoute blocked M7 over the tiles because of a rule of its own: when a
hardened block has obstructions on the layer below the highest routing layer,
the highest layer is blocked over the block as well. With M7 as the highest
layer and the tile's abstract obstructing M1 to M6, no M7 was left over the
tiles. The stage now lists M8 as a routing layer with no capacity (a layer
adjustment of 1.0), which leaves M7 open and keeps every wire off M8.

That was not enough. Over a north tile, where no net runs, FastRoute counts
5 of the 9 M7 tracks of every routing cell as used, with no shape there that
explains it. The port wires from the south edge then ran out of M7 and were
sent round through the channels and along the edge band. M7 now gets a layer
adjustment of -0.6, which restores about the free tracks over the tiles; the
spine's M7 is counted 60% high by the same setting, and carries under one
wire a routing cell.

.. list-table::
   :header-rows: 1

   * - Global routing (top-cts-13)
     - Total overflow
     - Wire length (um)
     - Port nets turned aside over 5 um
   * - FastRoute, M2 to M7 (record top-route-2)
     - 193,502
     - n/a
     - n/a
   * - CUGR, M2 to M7
     - 9,351
     - 888,909
     - 249
   * - FastRoute, M8 with no capacity, 2 extra iterations
     - 7,541
     - 847,270
     - n/a
   * - the same, M7 adjustment 0, 10 extra iterations
     - 828
     - 950,859
     - 1,535
   * - the same, edge band closed to M2, M4 and M6
     - 6,864
     - 941,840
     - 1,444
   * - the same, M7 adjustment -0.6, no extra iterations
     - 211
     - 796,027
     - 27
   * - routing stage, M7 adjustment -0.6, 5 extra iterations
     - 0
     - 814,225
     - n/a

Moving the south pins 0.6 um clear of the M7 straps (one routing cell) made
no difference by itself (805 against 828 overflows), and is kept because a
pin in a cell that a strap crosses has the least room.

The routing stage now repairs on the global routes, since FastRoute's routes
give the resizer its wire parasitics (CUGR's did not, RSZ-0074). On the
first global routes of top-cts-13 setup at SS was -160.7 ps (TNS -68.0 ns,
1,348 endpoints). Repair brought it to -69.5 ps on 18 endpoints, all in the
power sequencer's counter, from lane 1's empty flag 450 um away in the east
block:

.. code-block:: text

   final |  4 |  452 |  289 |  3 |  51 | +0.0% | -69.542 | -27641.8 | -561.5 | 18 | u_pwr_seq.count[9]/D

Moving the sequencer into the spine between lanes 4 and 5 after global
placement was tried twice in the rebuild that followed, and withdrawn. With
its flops alone moved, the logic in front of them stayed in the east block
and setup after the clock tree fell to -152.6 ps; with its traced
combinational cone moved as well (522 cells), setup at placement fell to
-452.7 ps after repair. A placement region for it made the global placer
diverge (GPL-0304). The path stays open; registering the lanes' combined
empty flag ahead of the sequencer would remove it, at the cost of one cycle
in the drain, and is an RTL change.

The incremental mode of FastRoute, used around the repairs, stopped with an
edge usage that had wrapped below zero:

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (1037, 214) usage=65534 limit=3900

The stage therefore routes every net again after the repairs, and stops
before detailed routing if any routing cell is left over capacity. Hold
repair on the global routes outside the incremental mode had not finished
the first of 3,533 endpoints after 35 minutes, so the hold repair alone runs
inside it, and a failed update at its end is only reported.
