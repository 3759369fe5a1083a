release-6: make signoff of both levels with the register-port fix
==================================================================

release-6 is ``make signoff SIGNOFF_ARGS=--record BACKEND_THREADS=8`` in a
fresh clone of commit ``219d86b``, started at 00:29 UTC. The tile's build
folder was copied from release-5's clone before the start. The tile's inputs
are the same in both commits, and the flow judges a stage by the content of
its inputs, so ``make`` rebuilt no tile stage, and the tile's figures are
release-5's. The top was built from synthesis. The clone was brought forward
before the stages that the new commits change had started:

.. list-table::
   :header-rows: 1

   * - Commit
     - Brought in
     - What it changes
   * - ``b887273``
     - 00:52, during the top's global routing
     - the top bench's ``regrace`` run (read by sign-off only)
   * - ``35787cf``, ``67a5e68``
     - 02:33 and 03:05, after the first ECO pass's routing stopped (below)
     - the ECO routing in rounds, each in its own OpenROAD session
   * - ``cfe8973``, ``7f1c674``
     - 03:37, after the second ECO pass missed setup (below)
     - ``make signoff`` runs nothing that reads the top after a failed top
       GDS step, and a clock leaf is split once
   * - ``36e8821``
     - 04:25, during the top's sign-off
     - the pending row of the top's setup removed

Tile
----

``fbc_tile-gds`` and ``fbc_tile-views`` found every stage up to date. The
tile's sign-off ran three times, once with each start of ``make signoff``,
and ended SIGNOFF PASS with 27 checks each time (8.5 to 9.6 min).
``signoff run signoff/fbc_tile.toml --release`` passed with 28 checks.
Setup is +17.3 / +147.2 / +201.6 ps at SS / TT / FF and hold +8.3 ps at FF,
as in release-5.

Top to routing
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
   * - synthesis, floorplan, grid, pins and bumps
     - 00:33
   * - placement
     - 00:39
   * - clock tree, balancing and repair
     - 00:48
   * - global routing and three rounds of repair
     - 01:02
   * - detailed routing, 14 threads: 48.0 min, 24.7 GB peak, 0 violations
     - 01:50

.. list-table::
   :header-rows: 1

   * - Figure (SS setup, hold as the stage prints it)
     - release-5
     - release-6
   * - Round 1, before repair: setup / TNS / hold
     - -121.2 / -32,856 ps / -27.6 ps
     - -178.0 / -37,529 ps / -25.6 ps
   * - Round 2, before repair: setup / TNS / hold
     - -183.1 / -24,186 ps / -4.2 ps
     - -180.0 / -38,227 ps / -14.0 ps
   * - Before detailed routing: setup / TNS
     - -206.6 / -6,184 ps
     - -198.4 / -13,500 ps
   * - Routed and extracted, before the ECO: setup / hold at FF
     - -142.6 ps / -5.0 ps
     - -125.5 ps / -13.6 ps

ECO, first pass
---------------

.. code-block:: text

   eco: before, setup at SS: worst -125.5 ps, total -6675.2 ps, 352 endpoints failing
   eco: 9 clock leaves split, 26 clock nets to route again
   eco: 34 tree cells swapped to a faster flavour for the port registers
   flavour: 1021 cells swapped to a faster flavour, 0 taken back for hold
   eco: after flavour swaps, setup at SS: worst 10.1 ps, total 0.0 ps, 0 endpoints failing
   hold: 161 new hold buffers spread between their drivers and loads
   eco: 172 cells added, 904 resized (903 of them in flavour alone), 0 moved, 0 removed
   eco route: 438 nets to route, 61363 wires held
   eco route: 4 DRC violations left by the router

The flavour swaps already left every endpoint above the stage's 10 ps
margin, so the sizing, which now takes endpoints under that margin (commit
``219d86b``), found none. The detailed router then left four M2 end-of-line
markers between two routed nets (``_04223_`` and ``_31773_``) through 60
passes, and the stage stopped as it should.

That stop had a second effect. The top's sign-off and the own checks, which
``make signoff`` starts side by side after the top's GDS step, each began the
failed ECO stage again in the same build folder. Both were stopped, and the
ECO stage was run again alone. Commit ``cfe8973`` now notes those steps as
not run when the top's GDS step fails.

Commit ``35787cf`` freed the nets at the markers for a second round of
routing, but a second ``detailed_route`` in the same OpenROAD session stopped
at once:

.. code-block:: text

   [ERROR DRT-0053] updateGCWorker cannot find frNet in DRWorker.

Commit ``67a5e68`` runs each round in a session of its own
(``flow/top/eco_route.sh``). The repaired database of the stopped run came
from an ``eco.tcl`` that commits ``35787cf`` and ``67a5e68`` do not touch, so
only the routing was run again on it by hand, with the stage's stamp renewed
for the new scripts. Round 2 routed the four freed nets, with 61,797 wires
held and unchanged, and left no violation. The routed result missed the
margins, which sent the stage into its second pass:

.. code-block:: text

   eco: after, setup at SS: worst -8.2 ps, total -15.6 ps, 2 endpoints failing
   eco: after, hold at FF: worst -2.3 ps, total -2.3 ps, 1 endpoints failing
   eco: after, 1 pins over the slew, capacitance or fanout limit

ECO, second pass
----------------

The second pass split ``clknet_cut_7`` again, which the first pass had already
split. Its routed result missed setup by 63.1 ps at lane 5's body outputs.
The BUFx2 balance buffer above the leaf (``clkbuf_balance_53``) then drove
three BUFx8 inputs over about 100 um, with a 163.7 ps edge at its output.
Commit ``7f1c674`` leaves whole a leaf that an earlier pass split. It cannot
act in a first pass, whose routed input holds no split copy (``5_route.odb``
names none), so the first pass's database stands, and its date was brought
after the renewed stamp so that ``make`` did not repeat it. The second pass
then met every margin:

.. code-block:: text

   clock eco: leaf clknet_cut_7 left whole: it was split in an earlier pass
   eco: 5 cells added, 90 resized (90 of them in flavour alone), 0 moved, 0 removed
   eco route: 11 nets to route, 61795 wires held
   eco route: round 1, 0 DRC violations left by the router
   eco: after, setup at SS: worst 10.1 ps, total 0.0 ps, 0 endpoints failing
   eco: after, hold at FF: worst 3.2 ps, total 0.0 ps, 0 endpoints failing
   eco: after, 0 pins over the slew, capacitance or fanout limit
   eco route: the routed changes met the margins

Top sign-off
------------

``signoff run signoff/fbc_top.toml -j 8 --record`` (39.2 min):

.. code-block:: text

   SIGNOFF FAIL fbc_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  slack        54 of 55 items passed, 540 s
           fail pending/*: nothing fails under the pending row fbc_top:slack: remove the row

Every timing item passes, and ``slack`` fails only because release-5's
pending row for the 0.7 ps miss is no longer needed. Commit ``36e8821``
removes it.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-5
     - release-6
   * - Setup at SS, ``func`` / ``sleep`` / ``shift``
     - -0.7 / +1.1 / +263.1 ps
     - +10.7 / +5.7 / +247.3 ps
   * - Hold at FF / SS
     - +3.6 / +5.2 ps
     - +3.2 / +5.2 ps
   * - Port registers against their mean, SS / TT / FF
     - 30.1 / 28.1 / 26.6 ps
     - 35.2 / 27.2 / 28.6 ps
   * - Clock slew at TT
     - 43.5 ps
     - 47.9 ps
   * - Static drop, VDD / VDD_SW / VSS
     - 1.30 / 1.71 / 1.74 %
     - 1.31 / 1.71 / 1.74 %
   * - Power at SS
     - 184.7 mW
     - 184.7 mW
   * - Cells after synthesis / placed
     - 41,711 / not read
     - 42,197 / 57,651
   * - Wire
     - 725,934 um
     - 736,971 um

The worst setup path in ``func`` is the body output ``body2_data[35]`` from
``out_select[1]`` (+10.7 ps), and the worst internal one the quad input
``quad1_pos[4]`` into lane 1's pin register (+11.0 ps). The ``hdr_ready``
path that release-5 missed passes. LVS, DRC, ``electrical``, ``equiv``,
``gatesim`` (24 items, with ``regrace`` on the netlists), ``crossings``,
``clocks``, ``ir``, ``power``, ``rtl``, ``mutants`` and ``levels`` pass.

After commit ``36e8821``, ``signoff run signoff/fbc_top.toml --release -j 8``
ran on the same databases (48 min beside the own checks):

.. code-block:: text

   SIGNOFF PASS fbc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks
----------

``make signoff`` runs the own checks one after another beside the top's
sign-off. ``scan-shift`` passed (32.7 min, 21 chains), ``fbc_top-channels`` passed
(6 channels of 10.908 um) and ``upf-check`` passed (896,956 checks).

``flat-timing`` failed in ``func`` and ``sleep``:

.. code-block:: text

   flat_timing: FAIL: func SS: setup slack -42.3 ps, 18 endpoints, TNS -379.9 ps
       mode    corner  setup into tile  setup out of tile  setup in tile  setup top  hold into tile
       func        SS            -42.3              102.5           17.3        4.2            48.3
       func        FF                -                  -              -          -            10.9

The ten reported endpoints are in lane 1's tile, from
``g_lane[1].u_lane.tile_rst_n``. Its net, driven by ``place5525``
(BUFx12f), reaches the tile's first cell inside it (``hold7331``) over
186.3 ps of wire, with a 559.9 ps edge there. The top's sign-off sees the
tile pin through the tile's views, and the tile's sign-off sees its input
from its own driving cell, so neither sees that edge. Not traced further.

``clock-skew`` failed at SS: the port registers of both levels lie within
54.2 ps of their mean (``g_lane[7].u_lane.tile_rst_n`` the farthest)
against 44.4 ps, and 27.6 ps at FF. The tiles' port registers sit 4.9 ps
before the top's boundary registers on average at SS. ``handoff`` wrote
the views of both levels, and ``power-sim`` and ``power-sim-netlist``
passed their six runs each. ``make signoff`` ended with 10 steps passed and
3 failed: the top's sign-off (its stale pending row, before ``--release``
passed), flat timing and the clock check.
