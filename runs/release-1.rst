release-1: make signoff from a clean checkout
==============================================

release-1 is ``make signoff BACKEND_THREADS=4`` in a fresh clone of commit
``527a5d0``, with an empty build folder. Its first step built the tile from
its RTL through synthesis, floorplan, placement, clock tree, routing, fill,
GDS and the timing views, and ran the whole sign-off on it:

.. code-block:: text

   SIGNOFF PASS fbc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1 (4 threads)
     - tile-route-10 (8 threads)
   * - setup slack at SS / TT / FF
     - +16.9 / +147.2 / +201.6 ps
     - +8.5 / +148.2 / +204.0 ps
   * - hold slack at FF
     - +8.0 ps
     - +7.2 ps
   * - port registers against their mean at SS
     - 14.0 ps
     - 15.9 ps
   * - static drop, VDD
     - 0.34%
     - 0.34%
   * - power at the workload
     - 13.40 mW
     - 13.40 mW
   * - router violations
     - 0
     - 0

The two runs differ because the detailed router and the resizer give other
results at another thread count; each repeats at its own. The run went on to
build the top from the same clean checkout, through synthesis, placement and
the clock tree, and was stopped in the top's routing stage to free the cores
for the sign-off run of top-route-5. The top's steps of ``make signoff`` and
the own checks after it have therefore not run from a clean checkout.
