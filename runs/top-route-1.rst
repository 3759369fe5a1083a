top-place-5 to top-route-1: the top after the slice change, and its first global route
======================================================================================

top-place-5 placed the top of commit d29f474 (the lane slices with hold
muxes) from ``make``. Synthesis gave 46,456 cells, 9,290 more than
top-place-4, nearly all of them the hold muxes of the 16 slices
(``fbc_skid`` rose from 13,800 to 22,864 cells). Setup at SS after placement
was -35.3 ps over 721 endpoints (TNS -4,276 ps), where top-place-4 had
+7.2 ps. The worst paths run from a body slice's output register to its
port on the south edge, with 418 ps left after the 445 ps output delay.

top-cts-6 (record top-cts-1) built the balanced tree on it. Repair at the clock tree
stage ended with setup at -111.5 ps over 3,582 endpoints: the quad slices'
output registers, whose hold-mux select comes from ``quadL_valid`` with its
400 ps input delay and fans out to 160 bits. Hold repair met a 10 ps margin
with 4,685 hold buffers, most of them on the quad data inputs.

.. code-block:: text

       final |       0 |     748 |       37 |     21 |    23 |    +0.0% | -111.458 |   -29207.2 |   -68698.5 |   3582 | g_lane\[7\].u_lane.u_quad_slice.out_data\[73\]$_DFFE_PP_/D
   [INFO RSZ-0032] Inserted 4685 hold buffers.

top-route-1 started global routing on that tree with M2 to M7 and a 0.25
adjustment on every layer. It was still running extra iterations to remove
overflow after 27 of 50, at about 2.5 minutes each, and was stopped. A
separate global route of the same database with three extra iterations and
congestion allowed gave:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1069039        243854           22.81%             4 /  0 / 3425
   M3             1366938        467640           34.21%             0 /  4 / 76681
   M4             1041901        253528           24.33%             5 /  0 / 2886
   M5             1068971        225976           21.14%             0 /  4 / 67308
   M6              734218        187069           25.48%             6 /  0 / 957
   M7              756111         54186            7.17%             0 /  3 / 28282
   Total          6037178       1432253           23.72%            15 / 11 / 179539

Every region of the congestion report lies over the south tiles or in the
south edge band, and the nets in it are the crossbar streams
(``quadL_data`` in 14,850 of the regions' entries, ``bodyL_data`` in 8,986,
``bodyL_addr`` in 3,957). Over a tile only M7 is free, and the report shows
demand there on M3 and M5 and horizontal demand, where the capacity is 0. The
2,632 M7 pins of the south edge are spread evenly (about 47 in 10 um, against
about 105 free M7 tracks), and none lies under an M7 strap, so the M7 tracks
themselves suffice.

The guides of three of these nets show the cause. Hold repair at the clock
tree put 4,685 buffers on the crossbar inputs, at their ports, and since no
row lies under the south pins, legalization moved them to the nearest rows:
the bottom of the spine, or the south end of the east block for lanes 6 and
7. ``quad7_data[50]`` now runs from its pin at x = 533 um along M2 to M4 in
the edge band and over the south tile to ``hold16471`` at (586.7, 10.0) um,
and back. ``quad2_data[10]`` runs west along M2 in the edge band into the
channel at x = 147 um and up it on M3 to ``hold16340`` at the bottom of the
spine. The channels and the edge band carry what the M7 tracks over the tiles
were planned for. The next run should keep hold buffers off the port nets
(for example by repairing hold at the flops' inputs, or with a register
stage at the pins), and route again.

Nothing of the top was routed in detail, so the top has no GDS, no
extracted parasitics and no whole sign-off run, and flat timing could not
run. On the clock tree database:

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - Channels between tiles (``scripts/check_channels.py``)
     - PASS, 6 channels of 10.908 um, no cell in any
   * - South pin order (``scripts/pin_orders.py``)
     - PASS, 2,790 pins in the committed order
   * - SLVT share (``scripts/slvt_share.py``)
     - 4.6% of 58,062 cells
   * - Scan shift (``scripts/scan_shift.sh top``), on the netlist of the
       clock-tree database with the tile's netlist of tile-route-6 in each
       tile
     - PASS in 1,558 s: 21 chains, 0 wrong and 0 unknown bits, ``pwr_off_req``
       low in all 3,729 cycles

The scan chains of the top, from ``scripts/scan_shift.sh``:

.. code-block:: text

   chain 0: length 3665, inverting, 65 bits checked, 0 wrong, 0 unknown
   chain 1: length 3664, not inverting, 66 bits checked, 0 wrong, 0 unknown
   ...
   chain 16: length 2574, not inverting, 1156 bits checked, 0 wrong, 0 unknown
   chain 19: length 2573, inverting, 1157 bits checked, 0 wrong, 0 unknown
   chain 20: length 71, inverting, 3659 bits checked, 0 wrong, 0 unknown
   pwr_off_req: not low in 0 of 3729 cycles, 0 changes
   SCAN PASS: 21 chains, pwr_off_req low throughout

Chains 0 to 15 run through the tiles (two each), 16 to 19 through the top's
core-clock flops and 20 through its register-clock flops.
