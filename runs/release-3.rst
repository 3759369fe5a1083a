release-3: make signoff of both levels from a clean checkout (not completed)
=============================================================================

release-3 is ``make signoff SIGNOFF_ARGS=--record BACKEND_THREADS=8`` in a
fresh clone of commit ``8a4ed48`` with an empty build folder, started at
14:26 UTC. It is the first clean-checkout run with the clamp enable copies'
fix (commit ``2967a55``), the route and final stages reading the port
budgets after their parasitics (commit ``ccf5104``) and the ECO stage
(commit ``1a442e4``, with the fixes of ``ffd6ba4`` and ``8a4ed48``).

The machine of this run is slower than release-2's: the tile took
95.7 minutes to GDS against 45.7 in release-2, from the same tile inputs,
and each of the top's stages so far took 1.3 to 2 times as long as in
top-route-6 (table below). Estimated from these stage times, the whole run
needs eight hours or more at this pace, longer than a working session, and the top had reached its ECO stage's detailed
routing, not its sign-off, when this record was written. The figures of
the top below stop at the ECO stage's repairs.

Tile
----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``fbc_tile-gds``
     - built, 0 router violations
     - 95.7 min (detailed routing 60.3 min, 14.7 GB peak)
   * - ``fbc_tile-views``
     - built, one corner a session
     - 2.0 min
   * - ``fbc_tile-signoff``
     - SIGNOFF PASS, 26 passed
     - 13.9 min, beside the top's flow
   * - ``signoff run signoff/fbc_tile.toml --release``
     - SIGNOFF PASS, 28 passed
     - about 35 min at 3 cores, beside two other runs

The command's own lines:

.. code-block:: text

   SIGNOFF PASS fbc_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fbc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The first is ``make signoff``'s own sign-off, in a clone with no lock to
compare against (``lock`` not applicable); the second is the release run
with the lock in place, where ``lock`` and ``record`` pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-2 (commit ``ccf5104``)
     - release-3 (commit ``8a4ed48``)
   * - Setup at SS / TT / FF
     - +16.3 / +147.4 / +201.6 ps
     - +9.2 / +148.4 / +203.4 ps
   * - Hold at FF
     - +8.0 ps
     - +7.2 ps
   * - Slew, worst
     - 0.262 ns
     - 0.265 ns (SS)
   * - Port registers against their mean, SS
     - 14.0 ps
     - 15.9 ps
   * - Clock slew at TT
     -
     - 43.5 ps
   * - Static drop, VDD / VSS
     - 0.34 / 0.26%
     - 0.34 / 0.26%
   * - Power at SS, workload
     - 13.40 mW
     - 13.40 mW
   * - Wire
     - 207,596 um
     - 207,529 um

No file that the tile's flow reads changed between the two commits, yet the
two tiles differ (setup 7.1 ps apart, 67 um of wire). Both runs used 8
threads; they ran on different machines. The flow is therefore not
repeatable across machines at a fixed thread count, and where the runs
part was not traced.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - release-3
     - release-2's machine (record top-route-6)
   * - synthesis, floorplan, grid, pins and bumps
     - 6 min
     - about 4.5 min
   * - placement
     - 13 min
     - 7.3 min
   * - clock tree, balancing and repair
     - 19 min
     - 9.4 min
   * - global routing and two rounds of repair
     - 22 min
     - 11.0 min
   * - detailed routing
     - 145.4 min (first pass 46.6 min), 22.3 GB peak, 0 violations
     - 75.9 min, 21.5 GB peak
   * - ECO stage, extraction, repair and global routing of the changed nets
     - 8.8 min after extraction
     - (no ECO in top-route-6)

Timing on the global routes ahead of detailed routing, from the route stage:
setup -52.8 ps at SS (TNS -2.05 ns; worst lane 1's header stage
``valid_out`` into the header cache's quarter data), hold -22.6 ps at FF on
lane 7's quad inputs, which the stage's last hold repair did not clear
(release-2 at the same point: -139.8 ps on the reset synchronizer's fanout).
Global routing had no overflow.

The route stage ended at 19:36 UTC with no router violation. The ECO stage
then ran for the first time through its repairs on a routed top (the
RSZ-3006 stop of top-route-9 did not recur; no cell on a clock net was
resized). Its own lines, on the extracted wires and, for the changed nets,
placement estimates:

.. code-block:: text

   eco: before, setup at SS: worst -30.0 ps, total -200.7 ps, 28 endpoints failing
   eco: before, hold at FF: worst -17.9 ps, total -36.7 ps, 7 endpoints failing
   eco: before, 46 pins over the slew, capacitance or fanout limit
   eco: 0 cells on clock nets resized by slew repair and given their masters back
   eco: after setup repair, setup at SS: worst 10.3 ps, total 0.0 ps, 0 endpoints failing
   eco: after setup repair, 40 pins over the slew, capacitance or fanout limit
   eco: after hold repair, setup at SS: worst -32.5 ps, total -32.5 ps, 1 endpoints failing
   eco: after delay pass 2, hold at FF: worst 1.2 ps, total 0.0 ps, 0 endpoints failing
   eco: 6 delay cells inserted, 0 inputs left without one
   eco: 59 cells added, 66 resized (44 of them in flavour alone), 0 moved, 7 removed
   eco: 168 nets to route again

So ahead of its detailed routing the stage leaves one setup endpoint at
-32.5 ps, which its hold repair caused (setup had met after sizing), and
40 pins over the slew limit, the worst at the inputs of two hold buffers of
the route stage (0.407 and 0.404 ns at SS against 0.32 ns); slew repair
took 6 of 46 away, and why it left the rest was not traced.

Not run
-------

The ECO stage's detailed routing was running when this record was written.
The final stage and GDS, the top's sign-off, and the own checks
(scan shift, flat timing, clock skew, channels, UPF, hand-off views and the
four-state simulations on the final netlists) had not run when this record
was written. The top's figures in the README stay those of release-2.
