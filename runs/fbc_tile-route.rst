tile-route-1 to tile-route-3: routing, GDS and sign-off
=======================================================

These runs were made on commit bb61462 with the back-end stages added and not
yet committed. The tile was routed from the tree of tile-cts-2 with signals on
M2 to M6 and the tree on M4 to M6. Global routing found no overflow, with this
use of the layers:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              215623        107860           50.02%             0 /  0 /  0
   M3              323762        140358           43.35%             0 /  0 /  0
   M4              250305         70239           28.06%             0 /  0 /  0
   M5              239031         22050            9.22%             0 /  0 /  0
   M6              154164          5748            3.73%             0 /  0 /  0

On global-route parasitics, 153 endpoints missed setup by up to 21.9 ps, and 37
cells swapped to a faster flavor repaired them all. No hold miss was left at the
5 ps margin.

tile-route-1 stopped at the first detailed-routing command:

.. code-block:: text

   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The layers are now set once by ``set_routing_layers`` for both routers. A
second attempt on the same tree was stopped during detailed routing, because a
second build of the same stage had started in the same folder. Its figures
are not recorded.

tile-route-2 routed in 35.7 minutes of detailed routing on 8 threads. The
router's violations fell from 13,372 after the first pass to 0, with no
antenna violation. The wire is 203,705 um long with 390,626 vias, and nothing
lies above M6. The final stage filled the rows with 125,927 filler cells,
extracted the wires with the kit's rules and streamed the GDS with the cells
as instances.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold FF (ps)
     - Area (um2)
   * - placement
     - +27.6
     - 0
     - n/a
     - 5,110
   * - clock tree
     - +7.8
     - 0
     - +6.5
     - 5,545
   * - global route
     - +10.6
     - 0
     - +6.8
     - 5,545
   * - extracted, flow
     - +18.8
     - 0
     - +3.7
     - 5,545
   * - sign-off
     - +18.8
     - 0
     - +3.7
     - 5,513

Sign-off agrees with the flow's own extracted figures. The worst setup path is
the compactor's fill pointer into its accumulator (``u_compact.fill[1]`` to
``u_compact.accumulator[2][62]``). The worst hold path is a shift path at FF.

Sign-off passed every check of timing, layout and decks in all three modes:

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Limit
   * - setup SS, TT, FF
     - +18.8, +156.1, +211.3 ps
     - 0
   * - hold SS, TT, FF
     - +23.4, +11.3, +3.7 ps
     - 0
   * - mean clock arrival SS, TT, FF
     - 304, 212, 160 ps
     - n/a
   * - port registers off the mean, SS
     - 13.3 ps
     - 44.4 ps
   * - clock-pin slew TT
     - 48.9 ps
     - 60 ps
   * - static drop VDD, VSS
     - 0.34%, 0.37%
     - 0.6%
   * - power at SS, workload run
     - 13.2 mW
     - n/a
   * - router and deck violations
     - 0 and 0
     - 0
   * - utilization
     - 61.3%
     - n/a

The run failed one check, ``rtl``, which compares the final netlist with the
RTL register by register:

.. code-block:: text

   fail registers: 131 of 7351 registers' next states differ from the RTL: u_compact.accumulator[1][0], ...
   note: 38 registers of the final netlist have no partner: u_compact.accumulator[0][16], ...

Of the 131, 42 differ (``u_compact.accumulator`` and ``u_planes.keep_counts``)
and 89 have no partner (``u_ctrl.body_data``, ``u_ctrl.skid_data`` and the
entries' ``entry_size``, which those registers feed). All 204 outputs were
proved equal to the RTL, and ``equiv`` (final netlist against the synthesized
one) and the gate-level bench passed. Synthesis widens these unpacked arrays into memory
rows of several words, so a flop is named by row and bit
(``u_compact.accumulator[0][100]``) rather than by word and bit, and the check
pairs it with the wrong RTL bit. The cause lies in synthesis, not in the back
end, and stands in the pending list. In a trial synthesis that maps the
memories to flops right after reading the RTL (``proc``, ``memory_dff``,
``memory_collect``, ``memory_map``), the flops were named by word and bit
(``u_compact.accumulator[0..23][0..15]``), with the same 7,328 flops and
31,239 cells against 31,438. That netlist has not been taken through the flow
or the check.

Not checked here: flat timing with the top, and the top built on these views.

tile-route-3: synthesis that keeps register arrays by word and bit
------------------------------------------------------------------

The rtl check of tile-route-2 failed on 131 registers, because synthesis had
widened ``u_compact.accumulator`` and ``u_planes.keep_counts`` into memory
rows and renamed their flops (``accumulator[0][100]``). Synthesis now maps
register arrays to flops right after reading the RTL. tile-route-3 rebuilt the
tile from synthesis to GDS on commit 4616516 with the flow otherwise unchanged
(53 minutes on 4 and 8 threads) and ran the whole sign-off with ``--record``:

.. code-block:: text

   OPEN  rtl          4 of 5 items passed, 464 s
           fail registers: 1 of 7351 registers' next states differ from the RTL: u_ctrl.body_strobe[0]
   SIGNOFF OPEN fbc_tile (not signed off): 26 passed; open: rtl; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The arrays now pair register by register. The one register left is a
different case: word 0 of every emitted beat is strobed, so synthesis
replaced the unreset ``u_ctrl.skid_strobe[0]`` by a constant 1, and the
comparison starts both designs from free states in which the skid can be full
with that bit clear. No input sequence reaches such a state, all 204 outputs
are proved equal, and equiv and gatesim pass. A reset on ``skid_strobe`` will
remove the difference at the next synthesis; it is listed in
``signoff/pending`` until then.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-route-2
     - tile-route-3
   * - Setup WNS at SS, FF (ps)
     - +18.8, +211.3
     - +3.0, +133.0
   * - Hold at FF, SS (ps)
     - +3.7, +23.4
     - +4.4, +26.9
   * - Static drop, VDD and VSS
     - 0.34%, 0.37%
     - 0.32%, 0.29%
   * - Power
     - 13.2 mW
     - 13.2 mW
   * - Placed cells, utilization
     - 35,156, 61.3%
     - 34,707, 61.0%
   * - Router and deck DRC
     - 0, 0
     - 0, 0
   * - rtl check
     - 131 registers open
     - 1 register open

Setup at SS is thinner than in tile-route-2 (+3.0 ps against +18.8 ps) with
the same constraints, from a different netlist and placement. Flat timing of
the top may lose 4 to 6 ps of hold inside a block, which the +4.4 ps at FF
does not cover; flat timing has not been run.
