top-route-9 and the ECO stage's first trials
============================================

The ECO stage (``flow/top/eco.tcl``, stage ``5_3_eco`` between routing and
the final stage) reads the routed top with its extracted parasitics, repairs
slew, setup and hold there with the clock nets and tree cells held, and
routes only the nets that it changed. It ran three times before release-3.
None of the three completed its detailed routing, and none was followed by a
sign-off run. The databases and logs of these runs were not kept, so the
figures below are the ones read off their logs at the time, with no excerpt.

Trial on top-route-7's routed database
--------------------------------------

Run without detailed routing, to judge the repair alone (commit
``1a442e4``'s stage, routing step left out). Slack on the extracted wires of
top-route-7, before and after the repair, ahead of any routing of the 681
nets that it changed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After repair
   * - Setup at SS, worst
     - -45.8 ps
     - +10.1 ps
   * - Hold at FF, worst
     - -33.7 ps
     - +0.4 ps

These figures are on placement estimates for the changed nets and extracted
values for the rest; what routing the changed nets costs was not measured.

ECO on release-2's routed database
----------------------------------

The whole stage on the routed database of release-2 (commit ``ccf5104``,
the ECO stage of commit ``1a442e4``):

* before: setup -61.0 ps at SS, hold -12.4 ps at FF, 20 pins over the slew
  limit;
* after sizing for setup: +10.1 ps, and +7.1 ps after hold repair;
* 4 delay cells placed by the stage's own delay pass, 10 flop inputs left
  without one (hold -14.1 ps at them), 81 nets to route again.

Detailed routing of those 81 nets then stopped in its third pass with
DRT-1231, a flop data pin without an access point on a net that no repair
had touched. Commit ``ffd6ba4`` takes the wires off the net of each such pin
and routes again, up to three times. The run again after that change was
stopped before its routing ended, when a second detailed router beside it
took the machine's memory (each holds about 22 GB on the top), so no ECO has
yet finished its detailed routing. The router sweeps the whole die in each
pass even for 81 nets, about 23 minutes a pass at 8 threads.

top-route-9
-----------

The top's flow at commit ``ffd6ba4`` from the tile of release-2: the clamp
enable copies' fix (commit ``2967a55``) and the ECO stage in the flow for
the first time.

* routing: 0 router violations; on the global routes ahead of detailed
  routing, setup -29.2 ps at SS, TNS -528.8 ps;
* ECO stage, before repair on the extracted wires: setup -36.5 ps at SS
  (83 endpoints), hold -15.2 ps at FF (44 endpoints) and -15.1 ps at SS
  (6), 11 pins over the slew limit.

The stage then stopped in its slew repair:

.. code-block:: text

   [ERROR RSZ-3006] Failed to insert buffer before loads for net _00001_

One load of that net is the scan input of a lane register
(``second_data[114]$_DFF_P_/SI``). The stage held every cell on a clock net
as ``dont_touch`` through slew and setup repair, flops included, so that no
resize could change a routed clock net's load, and the repair cannot move a
held load behind a new buffer. Commit ``8a4ed48`` frees those cells for slew
repair alone and gives any that it resized their master back, so no routed
clock net changes. No sign-off ran on top-route-9; release-3 is the first
run of the stage with that change.
