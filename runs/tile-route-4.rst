tile-route-4 to tile-route-7: skid strobe reset, a failed ECO, and routing margins
===================================================================================

tile-route-4 rebuilt the tile from synthesis on commit e5939a6, with the skid
strobe reset (commit decf730) and hold repaired to 12 ps at global route.
Sign-off's RTL comparison now passes, so the pending row for
``u_ctrl.body_strobe[0]`` was removed. The run ended SIGNOFF FAIL on two
checks that global-route estimates had passed:

.. code-block:: text

   FAIL  slack        43 of 45 items passed
     fail setup/func/SS: -0.002607 ns (at least 0), u_compact.fill[4]$_SDFFE_PN0P_/QN
          to u_compact.accumulator[9][10]$_DFFE_PP_/D; 1 of 14682 endpoints miss
   FAIL  electrical   10 of 19 items passed
     fail slew/func/SS: 48 pins over; worst _38695_/A 0.3313 ns (at most 0.32)

At global route the same setup path had shown +19.9 ps with a 10 ps margin,
so extraction took 22 ps from it.

tile-eco-1 tried to mend both on the routed database. A new stage extracted
the wires, repaired slew, setup and hold on them (2 slew buffers, 1 setup
buffer, 47 hold buffers at a 10 ps margin), dropped the wires of the 239 nets
whose pins had changed and ran an incremental global route and a detailed
route. The detailed router routed every net again over the existing wires:

.. code-block:: text

   eco: 126 cells added, moved or resized, 239 nets to route again
       Completing 30% with 491739 violations.
       Completing 100% with 1264549 violations.

The run was stopped, and the stage was withdrawn (commit 286016e). A second
build of the same stage, started by the top's make, ran for some minutes in
the same folder before it was stopped; that is why the top's make is now run
with the tile's views and GDS held as they are while the tile is rebuilt.

tile-route-5 (commit 286016e) routed again from the same clock tree with
10% of slew and load and 25 ps of setup kept in hand at global route. Setup
closed, and one net still broke the slew limit:

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-route-4
     - tile-route-5
   * - Setup, SS / TT / FF (ps)
     - -2.6 / n/a / n/a
     - +11.2 / +111.3 / +150.3
   * - Hold, FF (ps)
     - +5.5
     - +5.2
   * - Slew over 0.32 ns at SS
     - 48 pins, worst 0.331 ns
     - 25 pins, worst 0.335 ns
   * - Static drop, VDD / VSS
     - 0.34% / 0.30%
     - 0.34% / 0.30%
   * - Power (mW)
     - 13.24
     - 13.26
   * - Checks passed
     - 24, failed rtl, slack, electrical
     - 26, failed electrical

The slew misses of tile-route-5 all hang on one net, ``net1812``, which a
BUFx10 from placement drives into 103 loads. The flow's own extraction put its
slew under the limit, and sign-off's put it 5% over.

tile-route-6 repaired at global route with 20% of slew and load in hand. The
global-route estimate of that net stayed under the reduced limit, so nothing
was repaired and the run reproduced tile-route-5 exactly; its sign-off run
was stopped.

tile-route-7 (commit acaa541) split nets of over 40 loads at global route.
The repair inserted 229 buffers on 153 nets, but it chose BUFx2 buffers for
the splits, and on extracted wires their loads are slower than before, at SS
only:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed
     fail slew/func/SS: 114 pins over; worst _37191_/A1 0.3716 ns (at most 0.32)

``fanout6881``, a BUFx2, drives ``net6879`` into 41 loads. The flow's own
report after extraction (``reports/6_final_electrical.txt``) shows the same
114 pins, so the flow can see these misses once the wires are extracted; the
global-route estimates are what hide them. The next run should size the
split buffers against extracted wires. Every other check passes:

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-route-7
   * - Setup, SS / TT / FF (ps)
     - +9.9 / +145.5 / +202.8
   * - Hold, FF (ps)
     - +7.0
   * - Slew over 0.32 ns
     - 114 pins at SS, worst 0.372 ns; none at TT or FF
   * - Static drop, VDD / VSS
     - 0.34% / 0.27%
   * - Power (mW)
     - 13.35
   * - Clock latency and skew (ps)
     - 298.5 and 52.5
   * - Cell area (um2) and placed cells
     - 5,588 and 36,168
   * - Checks passed
     - 26, failed electrical

The slew items stand in ``signoff/pending``, and a second run of the same
database with them listed ends SIGNOFF OPEN (see ``runs/signoff.csv``). The
scan shift simulation on the netlist of tile-route-7 passes: two chains of
3,665 (inverting) and 3,664 flops, 0 wrong and 0 unknown bits.

The worst hold path of tile-route-5 was ``u_ctrl.body_data[71]`` to
``u_ctrl.skid_data[85]`` at FF (+5.2 ps), and tile-route-7 has +7.0 ps, about
the 4 to 6 ps that flat timing can lose inside a partition.
