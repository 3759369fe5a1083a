release-5: make signoff of both levels from a clean checkout
=============================================================

release-5 is ``make signoff SIGNOFF_ARGS=--record BACKEND_THREADS=8`` in a
fresh clone with an empty build folder, started at 18:13 UTC at commit
``b627e21``. The clone was brought forward four times, each before the
stages that the new commits change had started:

.. list-table::
   :header-rows: 1

   * - Commit
     - Brought in
     - What it changes
   * - ``0693bf0``
     - 18:37, during the tile's routing, before the top's synthesis
     - the register port's held read data without a reset, the top bench's
       ``regreset`` run
   * - ``4d472c5``
     - 19:20, during the top's placement
     - the ECO stage names cells without a pin-access class, moves them with
       their wired nets, and sizes only to layouts in use
   * - ``92ae576``
     - 21:27, after the second ECO pass stopped (below)
     - the ECO stage releases the cells on clock nets before writing
   * - ``657a18d``
     - 22:23, after the top's LVS found a short (below)
     - the ECO routing routes again held nets over the M2 pins of changed
       cells

Each restart rebuilt only the stages whose inputs had changed. The tile's
inputs are the same under all five commits. This machine ran the flow about
twice as fast as release-4's: the tile reached its GDS in 53.4 minutes
against 107.4.

Tile
----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``fbc_tile-gds``
     - built, 0 router violations
     - 53.4 min (detailed routing 35.4 min, 15.4 GB peak)
   * - ``fbc_tile-views``
     - built, one corner a session
     - 1.3 min
   * - ``fbc_tile-signoff``
     - SIGNOFF PASS, 27 passed
     - 8.6 min, beside the top's flow
   * - ``signoff run signoff/fbc_tile.toml --release``
     - SIGNOFF PASS, 28 passed
     - 80 min at one core, beside the top's detailed routing

.. code-block:: text

   SIGNOFF PASS fbc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fbc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - release-4
     - release-5
   * - Setup at SS / TT / FF
     - +7.5 / +148.2 / +202.5 ps
     - +17.3 / +147.2 / +201.6 ps
   * - Hold at FF
     - +7.2 ps
     - +8.3 ps
   * - Port registers against their mean, SS
     - 15.9 ps
     - 13.9 ps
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
     - 207,596 um

The tile's inputs are release-4's, and its layout differs a little (67 um of
wire). The flow is repeatable on one machine at a fixed thread count
(release-3 and release-4 gave the same wire length) but not across
machines.

Top to routing
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - release-5
     - release-4
   * - synthesis, floorplan, grid, pins and bumps
     - 3 min
     - 7.3 min
   * - placement
     - 8 min
     - 15.2 min
   * - clock tree, balancing and repair
     - 10 min
     - 20.7 min
   * - global routing and three rounds of repair
     - 13 min
     - 31.2 min
   * - detailed routing, 14 threads
     - 49.2 min, 24.3 GB peak, 0 violations
     - 113.2 min, 24.9 GB peak, 0 violations

The top follows from a different tile layout and its views, so its figures
part from release-4's from the clock tree on:

.. list-table::
   :header-rows: 1

   * - Figure (SS setup, hold as the stage prints it)
     - release-4
     - release-5
   * - End of the clock-tree stage (estimates): setup / TNS
     - -159.7 / -3,203.5 ps
     - -68.2 / -132.9 ps
   * - Hold buffers at the clock-tree stage
     - 4,258
     - 6,488
   * - Round 1, before repair: setup / TNS / hold
     - -153.3 / -23,135 ps / -46.6 ps
     - -121.2 / -32,856 ps / -27.6 ps
   * - Round 2, before repair: setup / TNS / hold
     - -168.9 / -15,472 ps / -22.9 ps
     - -183.1 / -24,186 ps / -4.2 ps
   * - Before detailed routing: setup / TNS
     - -185.6 / -5,053 ps
     - -206.6 / -6,184 ps
   * - Tile clock pins on the global routes, west to east
     - 408.5 to 437.2 ps
     - 453.3 to 476.8 ps

ECO
---

The routed top before the ECO, and the first pass (``5_3_eco``), from its
log:

.. code-block:: text

   eco: before, setup at SS: worst -142.6 ps, total -4011.6 ps, 139 endpoints failing
   eco: before, hold at FF: worst -5.0 ps, total -5.0 ps, 1 endpoints failing
   eco: before, 0 pins over the slew, capacitance or fanout limit
   eco: 5 clock leaves split, 14 clock nets to route again
   eco: after flavour swaps, setup at SS: worst -29.5 ps, total -293.6 ps, 19 endpoints failing
   sizing: 9 cells sized up, 332 sizes refused for hold or other paths
   hold: 27 new hold buffers spread between their drivers and loads
   eco: after clock swaps for setup, setup at SS: worst -1.4 ps, total -2.2 ps, 3 endpoints failing
   eco: 32 cells added, 664 resized (655 of them in flavour alone), 0 moved, 0 removed
   held wires: _48834_ (XNOR2x1_ASAP7_75t_SL) moved 0.054 um to (584.550, 109.080) R0 for a class of its pin access, 0 wired nets to route again
   eco route: pin access of 41 placed, moved or resized cells taken from their class, 151 through another flavour, 0 without a class
   eco route: 4547 port registers from 36.0 ps before to 27.9 ps after their mean of 716.1 ps at SS
   eco route: the routed changes missed the margins

No cell was left without a pin-access class, so the router never ran its
own pin access. The first pass left setup at -1.4 ps on its estimates, and
its routed and extracted result missed hold at one scan input
(``u_hdr_cache.beat_addr[10]/SI``: -8.8 ps at FF, -32.0 ps at SS), so the
second pass ran. In the flow of ``4d472c5`` it stopped:

.. code-block:: text

   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_hdr_cache.beat_addr\[12\]$_DFFE_PP_/QN'.

The first pass had written its database with the 14,578 cells on clock
nets still marked dont-touch, so the second pass, which frees for hold
repair only the cells that it marked itself, freed none, and the repair met
a scan input whose loads were all held. Commit ``92ae576`` releases the
cells before writing. On the restart the first pass gave the same figures,
and the second pass (``5_4_eco``) met every margin: setup +2.5 ps at SS,
hold +5.6 ps at FF and +5.2 ps at SS, 4 hold buffers, 8 nets routed, and
its routed result met the margins.

The top's sign-off on that database then failed LVS on one short:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 633 s
           fail shorts: 1 shorts: _26385_ to net3659

The first pass had sized ``_48834_`` from XNOR2x2 to XNOR2x1 and the
pin-access move had shifted it one site, which put its M2 pin ``A``
(net3659) under the held M2 wire of ``_26385_``. The router checks no held
shape against a pin, and the ECO routing looked for held wires only on M1
inside the changed cells and around their first vias. Commit ``657a18d``
routes again the held nets over the M2 pins of changed cells. Before it
was stopped for the restart, the same sign-off had passed 19 checks, among
them ``slack`` (54 items in every mode at SS and FF), ``electrical``,
``equiv``, ``gatesim`` (the ``regreset`` run on the netlists too), ``ir``,
``power``, ``rtl`` and ``mutants``; ``clocks``, ``drc``, ``routing`` and
the rest had not reported.

Top sign-off
------------

On the restart (commit ``657a18d``) the ECO routing found the one held net
over an M2 pin and routed it again:

.. code-block:: text

   eco route: 1 held nets over M2 pins of placed, moved or resized cells
   eco route: 13 signal nets over placed, moved or resized cells routed again, 1 clock nets beside them held
   eco route: 61237 held wires exactly as they were
   eco route: 0 DRC violations left by the router

and the second pass again met its margins. ``signoff run
signoff/fbc_top.toml -j 8 --record`` on that top:

.. code-block:: text

   SIGNOFF FAIL fbc_top (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  slack        53 of 54 items passed, 462 s
   FAIL  clocks       24 of 25 items passed, 2230 s
           fail pending/*: nothing fails under the pending row fbc_top:clocks: remove the row
   PASS  lvs          7 of 7 items passed, 567 s
   PASS  drc          3 of 3 items passed, 2148 s

LVS passes with the short gone. Setup misses at SS in ``func`` by 0.7 ps
on three endpoints, where the ECO stage's own timing read +2.5 ps:

.. code-block:: text

   fail setup/func/SS: -0.000689 ns (at least 0), hdr_ready to u_hdr_cache.queue_select[6]$_SDFFE_PN0P_/D; 3 of 26380 endpoints miss, by 0.000926 ns in all

The path is the one that release-4 and top-route-12 missed before their
ECOs: ``hdr_ready`` from its 400 ps external delay through a 113.4 ps
HB4xp67 hold cell on the input's shared net into the header cache's
``queue_select`` flops. The ECO stage sizes only endpoints under 0 ps in
its own timing, and its second-pass rule also reads 0 ps, so a path that
the stage reads at +2.5 ps and sign-off at -0.7 ps is left alone. Not
changed in this run.

Every clock item passes: the port registers lie within 30.1 / 28.1 /
26.6 ps of their mean at SS / TT / FF against 44.4 ps (0 of 4,549 over),
and the clock slew is 43.5 ps at TT against 60 ps. ``clocks`` fails only
because the pending row written for top-eco-6's tree is no longer needed,
and the row is removed. Hold passes at FF (+4.3 ps) and SS (+5.2 ps),
``sleep`` and ``shift`` pass setup (+1.1 and +263.1 ps), and ``electrical``,
``equiv``, ``gatesim`` (with the ``regreset`` run), DRC, ``routing``,
``levels``, ``ir`` (1.30 / 1.71 / 1.74 % on VDD / VDD_SW / VSS) and
``power`` (184.7 mW) pass. The sign-off took 40.3 minutes at 8 cores.

Own checks
----------

``make signoff`` runs the project's own checks one after another beside
the top's sign-off. ``scan-shift`` passed (31.3 min). ``flat-timing`` was
running when this record was written, and ``clock-skew``,
``fbc_top-channels``, ``upf-check``, ``handoff``, ``power-sim`` and
``power-sim-netlist`` had not started; the session ended before them. No
``--release`` run was made on the top, which is not signed off.
