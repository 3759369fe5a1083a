release-4: make signoff of both levels from a clean checkout (not completed)
=============================================================================

release-4 is ``make signoff SIGNOFF_ARGS=--record BACKEND_THREADS=8`` in a
fresh clone with an empty build folder, started at 03:03 UTC on a machine
without the build cache. The clone was made at commit ``1396437`` and
brought to commit ``9e31f92`` at 04:50, after the tile's routing and before
the top's first stage. The commits between the two change only the top's
ECO, final and thread settings and the documents, so the tile's stages had
the same inputs under both, and every stage of the top ran from
``9e31f92``. That commit holds the ECO stage's second pass, its spread hold
cells and its moves of cells without a pin-access class, and pins the top's
routing and ECO stages to 14 threads.

The machine ran at release-3's pace (tile to GDS in 107.4 minutes against
95.7), so the run could not finish within a session. The top was routed
with no router violation at 08:07, and its ECO stage had met every margin
on its estimates and was routing the changed nets when this record was
written. This record gives what the run reached.

Tile
----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``fbc_tile-gds``
     - built, 0 router violations
     - 107.4 min (detailed routing 66.5 min, 14.9 GB peak)
   * - ``fbc_tile-views``
     - built, one corner a session
     - 3.1 min
   * - ``fbc_tile-signoff``
     - SIGNOFF PASS, 27 passed
     - 16.0 min, beside the top's flow
   * - ``signoff run signoff/fbc_tile.toml --release``
     - SIGNOFF PASS, 28 passed
     - 29 min at 4 cores, beside the top's flow

The command's own lines:

.. code-block:: text

   SIGNOFF PASS fbc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fbc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Unlike release-3's clone, this one had the lock beside it, so ``lock``
passes in both runs. The first run renewed the tile's rows of
``runs/signoff.csv``, and the release run's ``record`` check compares
against them.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-3 (commit ``8a4ed48``)
     - release-4
   * - Setup at SS / TT / FF
     - +9.2 / +148.4 / +203.4 ps
     - +7.5 / +148.2 / +202.5 ps
   * - Hold at FF
     - +7.2 ps
     - +7.2 ps
   * - Port registers against their mean, SS
     - 15.9 ps
     - 15.9 ps
   * - Clock slew at TT
     - 43.5 ps
     - 43.5 ps
   * - Static drop
     - 0.34%
     - 0.34%
   * - Power at SS, workload
     - 13.40 mW
     - 13.40 mW
   * - Wire
     - 207,529 um
     - 207,529 um

The wire length, port-register spread, clock slew and drop are those of
release-3, and the setup at SS is 1.7 ps lower. Whether the two layouts are
identical was not checked, since release-3's database is gone.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - release-4
     - release-3
   * - synthesis, floorplan, grid, pins and bumps
     - 7.3 min
     - 6 min
   * - placement
     - 15.2 min
     - 13 min
   * - clock tree, balancing and repair
     - 20.7 min
     - 19 min
   * - global routing and three rounds of repair
     - 31.2 min
     - 22 min
   * - detailed routing, 14 threads
     - 113.2 min (first pass 36.3 min), 24.9 GB peak, 0 violations
     - 145.4 min at 12 threads

The top's stages before the ECO are top-route-12's (commits ``a05ee39``
and ``0f0b678``), and up to the second round of repair on the global routes
the run gives nearly the same figures:

.. list-table::
   :header-rows: 1

   * - Figure (SS setup, hold as the stage prints it)
     - top-route-12
     - release-4
   * - End of the clock-tree stage (estimates): setup / TNS
     - -159.7 / -3,204 ps
     - -159.7 / -3,203.5 ps
   * - Hold buffers at the clock-tree stage
     - 4,258
     - 4,258
   * - Round 1, before repair: setup / TNS / hold
     - -153.3 / -22,958 ps / -46.6 ps
     - -153.3 / -23,135 ps / -46.6 ps
   * - Round 2, before repair: setup / TNS / hold
     - -168.9 / -15,132 ps / -8.9 ps
     - -168.9 / -15,472 ps / -22.9 ps
   * - Before detailed routing: setup / TNS / hold at FF
     - -185.1 / -4,656 ps / +5.4 ps
     - -185.6 / -5,053 ps / +4.9 ps
   * - Tile clock pins on the global routes, west to east
     - 408.5 to 437.2 ps
     - 408.5 to 437.2 ps
   * - Overflow
     - 0
     - 0

The clock tree gives top-route-12's figures exactly, and the routes part a
little from the first round on. The worst path before detailed routing is
again ``hdr_ready`` to the header cache's ``queue_select`` flops, through
a 182.6 ps HB4 hold cell on the input's shared net. The top's global routes read the
register tree at a mean of 776.1 ps, against 717.0 ps on the estimates,
and the tiles' registers 41 to 70 ps ahead of that mean, as on
top-route-12.

After routing
-------------

The routed top's extracted figures, against top-route-12's, and the ECO
stage's clock corrections, from its log:

.. code-block:: text

   eco: before, setup at SS: worst -135.9 ps, total -2808.6 ps, 84 endpoints failing
   eco: before, hold at FF: worst -13.6 ps, total -29.5 ps, 7 endpoints failing
   eco: before, hold at SS: worst 2.7 ps, total 0.0 ps, 0 endpoints failing
   eco: before, 0 pins over the slew, capacitance or fanout limit
   eco: 8 clock leaves split, 23 clock nets to route again
   clock eco: pass 1, mean 712.9 ps, from 652.1 to 751.0 ps, 90 later than 742.9 ps
   clock eco: pass 2, mean 712.1 ps, from 652.1 to 741.9 ps, 0 later than 742.1 ps
   eco: after clock flavour swaps, setup at SS: worst -140.2 ps, total -3238.2 ps, 121 endpoints failing
   clock eco: 6 delay cells taken off 269 setup endpoints under the margin
   eco: after taking off spare delay cells, setup at SS: worst -140.2 ps, total -3055.3 ps, 115 endpoints failing
   eco: after taking off spare delay cells, hold at FF: worst -10.3 ps, total -101.6 ps, 22 endpoints failing

.. list-table::
   :header-rows: 1

   * - Extracted, before the ECO
     - top-route-12
     - release-4
   * - Setup at SS: worst / total / endpoints
     - -151.9 / -3,294.1 ps / 92
     - -135.9 / -2,808.6 ps / 84
   * - Hold at FF: worst / endpoints
     - -4.6 ps / 5
     - -13.6 ps / 7
   * - Pins over a slew, capacitance or fanout limit
     - 0
     - 0

The stage then ran to the end of its repairs (23.2 min):

.. code-block:: text

   eco: after flavour swaps, setup at SS: worst -15.9 ps, total -105.8 ps, 14 endpoints failing
   sizing: 4 cells sized up, 12 sizes refused for hold or other paths
   hold: 57 new hold buffers spread between their drivers and loads
   eco: after hold repair, setup at SS: worst -53.1 ps, total -94.5 ps, 2 endpoints failing
   eco: after hold repair and flavour swaps, setup at SS: worst 4.0 ps, total 0.0 ps, 0 endpoints failing
   eco: after hold repair and flavour swaps, hold at FF: worst 5.1 ps, total 0.0 ps, 0 endpoints failing
   eco: 65 cells added, 594 resized (590 of them in flavour alone), 0 moved, 6 removed
   eco: 152 nets to route again
   eco route: pin access of 69 placed, moved or resized cells taken from their class, 261 through another flavour, 1 without a class
   eco route: 176 nets to route, 61401 wires held
   eco route: a routed pin's cell has no class, so the router finds pin access itself

The repairs met every margin on the estimates. One cell was still without
a pin-access class after the move step, which printed no move, so either
one of its nets kept a held wire or no free site within reach had a class;
which of the two was not traced, since the stage does not name the cell.
The router therefore started its own pin access, the mode that crashed on
top-route-12, and was running when the record was written.

The port registers on the extracted wires lie from 60.8 ps before to
38.1 ps after their mean in the stage's own timing, and 23 flavour swaps of
tree cells bring the late side to 29.8 ps. The stage's routing and the decision on its second pass had not finished
when the record was written.

Not run
-------

The run was stopped at the end of its session. Not reached: the end of
the top's ECO routing and the decision on a second pass of commit
``f5b414c``, the final stage, the top's GDS, its
sign-off and ``--release``, and the own checks (scan shift, flat timing,
clock skew, channels, UPF, hand-off, and both four-state simulations).
The tile's scan shift and flat timing need the top's final database, so
they did not run either.

The pin-access move was tried alone on release-4's routed tile: a new
``INVx4_ASAP7_75t_SL`` placed at an x offset that no routed cell of any of
its flavours has in its row type moved one site (0.054 um) and took the
pin access of a routed cell, with no cell left without a class.
