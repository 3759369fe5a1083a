Bugleweed-FBC integration notes
===============================

Bugleweed-FBC is a lossless framebuffer compression encoder for the
render-output path of a mobile GPU, built in ASAP7 at 1.125 GHz. You place one
block, ``fbc_top``, between the eight render-output slices and the
render-output crossbar. It contains eight hardened encoder tiles
(``fbc_tile``) on a switched rail, and the always-on logic around them. These
notes give what you need to place, supply, clock and time the block in the
chip. Port behaviour, registers and the encoded format are in the
*Bugleweed-FBC interface*, and the design itself in the *Bugleweed-FBC
specification*.

Every figure below names the run that measured it. Records of the runs are
kept with the project, and ``record top-eco-6`` refers to the record of that
name. The tile's figures come from release-3, in which ``make signoff`` built
the tile from a clean checkout of commit ``8a4ed48`` and signed it off.

The top's reference database is top-eco-6. That run took the routed and
extracted database of top-route-11 (commit ``1e4b713``) through the ECO stage
of commit ``0f0b678``, the final stage, the GDS and the sign-off. Some of
the top's figures come from top-route-11 itself, the routed database before
that ECO, and the row then names it. Where no later run measured a figure, it comes from release-2
(commit ``ccf5104``) or an earlier run, and the row says that the database is
not the current one.

Run top-eco-7 (commits ``f10984f`` and ``e964ced``) took the same routed
database through an ECO stage that adds clock corrections. Its clock figures
are given beside those of top-eco-6 and top-route-11 and name record
top-eco-7, and section "Status" says why it does not replace top-eco-6.

``make handoff`` last ran in release-2 and wrote the views from that run's
tile and top. Both levels have been routed again since, so the views that you
receive do not match the current tile or top. A figure taken from the views
themselves is marked ``make handoff`` and belongs to release-2.

Status
------

The tile is signed off. Release-3 ends SIGNOFF PASS in the ``func``,
``sleep`` and ``shift`` modes (26 checks), and ``signoff run --release``
passes on it (28 checks).

The top is not signed off. Its reference database is top-eco-6, in which
the ECO stage of commit ``0f0b678`` took top-route-11's routed database from
-144.2 ps of setup at SS to +8.4 ps in the flow's own timing. The stage
swapped 1,273 cells to faster flavours, sized five cells and repaired hold
with 16 cells. It then routed only the 47 nets that it had changed, with
62,846 wires held and checked unchanged and no violation left by the router.

The whole sign-off of top-eco-6 ends SIGNOFF FAIL with 27 checks passed,
``clocks`` open and ``record`` failed. The ``slack`` check passes in the
``func``, ``sleep`` and ``shift`` modes at SS and FF. The worst setup is
+6.7 ps at SS in ``func`` (``body4_data[5]``) and +5.8 ps in ``sleep``, and
the worst hold is +4.3 ps at FF and +10.6 ps at SS in every mode. The
``electrical``, ``equiv``, ``gatesim``, ``power``, ``ir``, ``rtl``, DRC, LVS,
``routing`` and ``levels`` checks pass among others. The ``record`` check
compares against release-2's recorded figures and fails on the cell area, the
excepted endpoints, the wire length and the setup slack, which is now better
than recorded. Of the project's own checks, flat timing and the scan shift
pass on top-eco-6, and the clock check across both levels fails. The open
items, as ``signoff/pending`` lists them:

.. list-table::
   :header-rows: 1

   * - Open check
     - Figure
     - Limit
     - Run
   * - port registers against their mean at SS, TT and FF
     - 87.8, 76.9 and 67.4 ps (659 of 4,549 over at SS, lane 5's quad pin
       registers the latest)
     - 44.4 ps
     - top-eco-6, sign-off
   * - port registers against their mean at SS, TT and FF, with clock
       corrections in the ECO stage
     - 67.4 ps at SS on one register of 4,549
       (``u_hdr_cache.queue_valid[0]``), within the limit at TT and FF
     - 44.4 ps
     - top-eco-7, sign-off
   * - clock slew at TT
     - 80.4 ps on 24 pins (lane 6's quad slice)
     - 60 ps
     - top-eco-6, sign-off
   * - clock slew at TT, with clock corrections in the ECO stage
     - within the limit in every mode
     - 60 ps
     - top-eco-7, sign-off
   * - port registers of both levels together against their mean, SS and FF
       (``scripts/clock_skew.sh``)
     - 80.0 and 50.4 ps
     - 44.4 ps
     - top-eco-6
   * - port registers of both levels together against their mean, SS and FF,
       with clock corrections in the ECO stage (``scripts/clock_skew.sh``)
     - 56.2 and 49.1 ps
     - 44.4 ps
     - top-eco-7

The clock items come from long clock nets that route far slower than their
placement estimates, so a tree balanced on the estimates parts on the routes.
The ECO stage of top-eco-6 leaves top-route-11's tree as it was, and the items
stay open there.

Before that ECO, top-route-11 missed setup at SS by 143.8 ps on 294 endpoints
at the quad inputs of lanes 4 and 5, because the route stage's hold cells sit
beside their loads, far from the port, and take their input at a 250 ps edge.
The swaps and sizing of top-eco-6 close those paths. Flat timing
(``scripts/flat_timing.sh``) on top-eco-6's final netlists with release-3's
tile passes in every mode at SS and FF. Its worst slack in ``func`` by class
of path:

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup at SS
     - Hold at FF
   * - into the tiles
     - +32.3 ps
     - +2.3 ps
   * - out of the tiles
     - +64.5 ps
     - +5.9 ps
   * - inside the tiles
     - +9.2 ps
     - +7.2 ps
   * - the top's own paths
     - +0.7 ps
     - +4.3 ps

The top's own paths come out 6 ps below the sign-off's +6.7 ps, because flat
timing takes the port budgets' reference register over the registers of both
levels.

In top-eco-7 the clock corrections in the ECO stage (section "Clocks and port
budgets") split seven slow clock leaves and swapped 111 tree cells to a faster
flavour, and the sign-off's ``clocks`` check passed 22 of its 24 items,
against 15 on top-eco-6. The clock slew passes in every mode and the port
registers pass at TT and FF. At SS one port register
(``u_hdr_cache.queue_valid[0]``) stays over the limit in ``func`` and
``sleep``, and why it is late has not been traced. Run top-eco-6 stays the
reference database of the top, because top-eco-7's routed changes miss setup
by 47.8 ps at lane 5's quad inputs and the slew limit on 9 pins, with up to
0.537 ns (section "Known limits").

The project's UPF check (``make upf-check``) has not run on top-eco-6. It
last ran on top-route-11's final databases without an ECO, where it passes
with all 1,648 tile outputs reaching the top through their clamps, each
lane's clamps on their own enable flop, and 894,251 checks in all. The
four-state power simulation on the final netlists (``make
power-sim-netlist``) passes all six runs on top-eco-6's final netlist with
release-3's tile netlist. Expect the top's views to change when the open
items are closed.

Outline and layers
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - top outline
     - 618.084 x 192.780 um
     - top-place-1, unchanged in release-2 (119,154 um2) and rebuilt from
       the same inputs in top-route-11
   * - spine height, across the die
     - 50.76 um
     - top-place-1
   * - east block width, full height
     - 32.83 um
     - top-place-1
   * - tile column pitch
     - 148.608 um
     - top-place-1
   * - channels between the tiles of a row
     - 10.908 um at the widest, no cell
     - release-2 (``make fbc_top-channels``), not run on top-eco-6
   * - tile outline
     - 137.70 x 68.85 um
     - tile-place-1, unchanged in release-2 (9,480.65 um2)

Four columns of two tiles straddle the spine, so the die holds a north row and
a south row of four tiles. North tiles are placed R0 and south tiles MX. The
staging regfiles sit in the spine, and the header cache, registers and power
sequencer in the east block.

.. list-table::
   :header-rows: 1

   * - Use
     - Tile
     - Top
   * - signals
     - M1 to M6
     - M1 to M7, only M7 over the tiles
   * - supply
     - M1 and M2 rails, M5 and M6 straps, M6 block pins
     - M1 and M2 rails in the spine and east block, M5 to M7 straps, M8 and M9
       for power only
   * - signal pins
     - M5 and M3, on the edge that faces the spine
     - M7 and M5

The abstract blocks every layer from M1 to M9 over the whole outline, so the
chip routes nothing across the block. You connect the supplies on M9, under
the bumps.

Pins and pin orders
-------------------

South edge
~~~~~~~~~~

The south edge abuts the render-output crossbar. Every stream port is on it,
in the crossbar's lane order from west to east:

.. list-table::
   :header-rows: 1

   * - Group, west to east
     - Ports
   * - lanes 0 to 3
     - ``quadL_*`` then ``bodyL_*`` for each lane L
   * - centre
     - ``clk_core``, ``rst_core_n``
   * - lanes 4 to 7
     - ``quadL_*`` then ``bodyL_*`` for each lane L
   * - east end
     - ``hdr_*``

The committed order is ``flow/top/south_pin_order.txt`` (port, layer and x of
the pin centre in um). The hand-off copy ``fbc_top_pin_order.txt`` is read
from the routed database and gives port, layer, and x and y of each pin
centre, with a comment line at the start of each group. ``make handoff``
stops if any pin departs from the committed order.

North edge
~~~~~~~~~~

``clk_reg``, ``rst_reg_n``, the register port ``reg_*``, the power handshake
``pwr_*``, ``scan_en``, ``test_mode``, ``scan_in[20:0]`` and
``scan_out[20:0]`` are on the north edge above the east block. No order file
is kept for them. Their places are in the abstract, ``fbc_top.lef``.

Tile edge
~~~~~~~~~

The tile has 373 signal pins, all on its south edge. North tiles (R0) face the
spine with that edge, and south tiles (MX) with their mirrored north edge, so
every tile keeps the same pin order along x. The committed order is
``flow/tile/pin_order.txt``, and the hand-off copy is
``fbc_tile_pin_order.txt``. You need it only for a flat analysis, because the
tiles are placed inside the top. ``make handoff`` also checks that each of the
eight tile instances faces the spine in this order.

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Uncertainty, setup and hold
   * - ``core_clk``
     - ``clk_core``
     - 0.888 ns (1.125 GHz)
     - 25 ps and 8 ps
   * - ``reg_clk``
     - ``clk_reg``
     - 4.0 ns (250 MHz), asynchronous to ``core_clk``
     - 25 ps and 8 ps

In scan shift both clocks are driven at 10 ns from their own ports.

Every port budget counts from the mean clock arrival at the block's own
registers, not from the clock pin. The constraints take that arrival with
``at_mean_arrival``. When you time the crossbar against the block, clock your
registers at that arrival, or time against the Liberty views, whose arcs
include the insertion delay from ``clk_core`` and ``clk_reg``. The views also
give each clock pin's shortest and longest tree as ``min_clock_tree_path`` and
``max_clock_tree_path``. They are release-2's views (section "Hand-off
views").

Inside the block the top's tree reaches each tile's clock pin earlier by the
tile's own insertion delay, so that the tile's registers and the top's
registers meet at the same mean. The clock-tree stage balances the tree on
placement estimates at SS. Since top-route-11 it counts a tile at its pin
plus its view's insertion delay plus 45 ps, because the top's register tree
routed faster than its estimate while the trunk to the tile clock gates did
not (record top-route-11). The ECO stage of top-eco-6 leaves that tree as it
was.

On the routed and extracted top the ECO stage can correct the tree before it
repairs the data paths (*Bugleweed-FBC specification*, section "Clock
tree"). It splits slow leaves and brings late port registers towards their
mean by threshold flavour swaps of tree cells, which change no wire. In
top-eco-7 the swaps took the 4,547 port registers from 663.4 to 798.7 ps
(mean 713.6 ps) to 655.8 to 727.4 ps (mean 697.9 ps) at SS, in the stage's
own timing before its routing (record top-eco-7).

The recorded arrivals, at SS where the row names no corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - lane 0's tile clock pin, placement estimates
     - 402.5 ps, with its registers at 700.5 ps
     - top-route-11
   * - mean arrival at the top's core-clock flops, placement estimates
     - 736.6 ps over 11,724 flops
     - top-route-11
   * - balancing groups, a tile counted at its pin plus its own tree plus
       45 ps, placement estimates
     - 1,230 groups from 715.8 to 758.0 ps
     - top-route-11
   * - mean arrival at the top's core-clock flops, extracted wires
     - 706.9 ps
     - top-route-11
   * - tile clock pins, extracted wires
     - 399.1 to 401.2 ps for lanes 0 to 3, 439.5 to 442.0 ps for lanes 4
       to 7
     - top-route-11
   * - the top's latest port register, extracted wires
     - 752.8 ps (lane 5's quad pin register), against 665 ps for the mean
       of the port registers
     - top-eco-6, sign-off
   * - the top's latest port register, extracted wires, with clock corrections
       in the ECO stage
     - 723.5 ps (``u_hdr_cache.queue_valid[0]``), against 656.1 ps for the
       mean of the port registers
     - top-eco-7, sign-off
   * - the top's boundary registers in flat timing
     - 620.5 to 747.3 ps
     - top-route-11 (``make clock-skew``)
   * - the top's boundary registers in flat timing, with clock corrections
       in the ECO stage
     - 618.1 to 727.8 ps
     - top-eco-7 (``scripts/clock_skew.sh``)
   * - the tile's port registers against the top's boundary registers, SS
       and FF
     - mean +6.4 and +18.9 ps (the tile later), worst pair 99.6 and 81.3 ps
     - top-eco-6 (``scripts/clock_skew.sh``)
   * - the tile's port registers against the top's boundary registers, SS,
       with clock corrections in the ECO stage
     - mean +22.7 ps (the tile later), worst pair 92.6 ps. The record gives
       no FF figures.
     - top-eco-7 (``scripts/clock_skew.sh``)
   * - the tile's port registers against the tile's mean
     - 15.9 ps
     - release-3
   * - mean arrival at the top's core-clock flops on the routes, TT and FF
     - 418.9 and 328.1 ps
     - release-2, not the current database
   * - shortest and longest tree from ``clk_core``, rising edge, SS, TT and
       FF
     - 458.5 and 340.5 ps, 332.1 and 266.1 ps, 255.5 and 220.0 ps (see
       section "Known limits")
     - release-2, ``make handoff``, not the current database
   * - shortest and longest tree from ``clk_reg``, rising edge, SS, TT and
       FF
     - 65.6 and 72.9 ps, 46.9 and 52.1 ps, 35.9 and 40.2 ps
     - release-2, ``make handoff``, not the current database
   * - shortest and longest tree inside the tile from ``clk``, rising edge,
       SS
     - 235.4 and 296.5 ps
     - release-2's tile, ``make handoff``, not the current tile

The tile clock pins of lanes 4 to 7 trail those of lanes 0 to 3 because the
trunk's root net routes its east branch far slower than its estimate. No run
since release-2 has recorded the arrivals at TT and FF or written the views,
so those rows describe an older database than top-eco-6.

The spread of the port registers against their mean, for the top alone and
for both levels together, is in section "Status".

The budgets at the top's ports are these. Every input is driven by
``BUFx4_ASAP7_75t_R`` in the constraints, and every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Delay outside
     - Left inside
     - Load
   * - ``quadL_valid``, ``quadL_data``, ``quadL_pos``, ``bodyL_ready``,
       ``hdr_ready``
     - ``core_clk``
     - 0.400 ns input
     - 0.463 ns, pin to port register
     - n/a
   * - ``quadL_ready``, ``bodyL_*`` and ``hdr_*`` outputs
     - ``core_clk``
     - 0.445 ns output
     - 0.418 ns, clock to pin
     - 5 fF
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - 1.6 ns input
     - 2.375 ns
     - n/a
   * - ``reg_ack``, ``reg_rdata``, ``pwr_sleep_ack``, ``pwr_off_req``
     - ``reg_clk``
     - 1.6 ns output
     - 2.375 ns
     - 10 fF
   * - ``rst_core_n``, ``rst_reg_n``, ``pwr_sleep_req``, ``pwr_good``
     - none, each into a two-flop synchronizer
     - wire bounded to 0.888 ns, no hold check
     - n/a
     - n/a
   * - ``scan_in[19:0]``, ``scan_out[19:0]``, ``scan_en``, ``test_mode``
     - ``core_clk``
     - 0.444 ns, and two cycles from ``scan_in`` and to
       ``scan_out[19:16]`` in ``func``, where ``test_mode`` holds
       ``scan_out[15:0]`` low
     - n/a
     - 10 fF on ``scan_out``
   * - ``scan_in[20]``, ``scan_out[20]``
     - ``reg_clk``
     - 2.0 ns, and two cycles in ``func``
     - n/a
     - 10 fF on ``scan_out[20]``

In ``shift`` the stream, register and scan ports have 4 ns against the 10 ns
shift clocks, and the resets and power inputs keep their bound of 0.888 ns.
Hold each reset low for at least four cycles of its own clock. What each reset
does alone is given in the *Bugleweed-FBC interface*, section "Resets".

The block has 21 scan chains. Chain ``2t + c`` is chain c of tile t, chains 16
to 19 are the top's on ``core_clk`` and chain 20 is the top's on ``reg_clk``,
so no chain crosses the power boundary or a clock domain. Every scan flop has
only an inverted output, so a chain with an odd number of flops delivers its
bits inverted. The tile's chains hold 3,665 and 3,664 flops on the netlist
of tile-route-7 (record tile-route-4). No later record gives the lengths.
Hold ``test_mode`` high in scan shift. It opens the clamps for the tile
chains and keeps ``pwr_off_req`` low. The scan shift passes through all 21
chains on top-eco-6's final netlists. In release-2's netlists, which the
hand-off views hold, the clamps of lanes 0 to 6 do not open this way
(section "Known limits").

Power
-----

Domains and power intent
~~~~~~~~~~~~~~~~~~~~~~~~

The eight tiles share ``VDD_SW``, which your SoC switches off between frames.
The rest of the block (lanes, staging SRAMs, header cache, registers,
sequencer, clamps and tile clock gates) is on ``VDD``. ``VSS`` is common and
joined in metal. The switch is outside the block, and no level shifters are
needed because both rails are at the same voltage.

``fbc_top.upf`` states the supplies, the always-on domain ``PD_AON``, the
block states ``RUN`` and ``TILES_OFF``, and each tile's domain, which it loads
from ``fbc_tile.upf``. The isolation strategy describes the clamps that
already exist in the RTL (``fbc_clamp``, one AND gate on each of a tile's 206
outputs, on ``VDD`` beside the tile). While bit L of the lane's clamp enable is
high, every output of tile L, scan outputs included, is held at 0, which is
the idle value of every valid and request. Your tools must therefore insert no
isolation cells.

Bump map and feed points
~~~~~~~~~~~~~~~~~~~~~~~~

The bumps lie on a 50 um array of 16 um pads, in three rows of thirteen. One
row runs along the spine's centre line and one over each row of tiles. The
columns are centred on the die, so each tile spans three columns and the last
column lies over the east block. ``fbc_top_bumps.csv`` gives each bump's
name, net, centre in um and whether it lies over a tile:

.. list-table::
   :header-rows: 1

   * - Region
     - Nets
   * - over a tile
     - ``VDD_SW`` in the tile's column nearest its centre, ``VSS`` in its
       other two
   * - spine row
     - ``VSS`` in each tile's ``VDD_SW`` column and in the east column,
       ``VDD`` elsewhere
   * - east column, in the tile rows
     - ``VDD``

The map holds 10 ``VDD``, 8 ``VDD_SW`` and 21 ``VSS`` bumps, so each tile has
one switched-rail bump. ``fbc_top_bump_feeds.toml`` gives the feed points that
IR analysis uses: for each net, points on every M9 strap of that net under a
pad of that net, one each strap width along the pad's length. Feed the block
at these points when you analyse the chip's grid.

Power at peak load
~~~~~~~~~~~~~~~~~~

Peak load is incompressible noise on all eight lanes with every ready high.
It is the workload of every power and drop figure below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - the whole block at SS, every tile and SRAM included
     - 184.3 mW
     - release-2, not the current database
   * - the whole block, as the sign-off reports it
     - 185.1 mW
     - top-eco-6, sign-off
   * - one tile at SS
     - 13.40 mW
     - release-3
   * - SRAMs, estimate for drop analysis
     - 3 mW a regfile (16), 4 mW the header data SRAM, 1 mW the tag SRAM
     - *Bugleweed-FBC specification*, section "Power domains and supply"

Release-2's figure counts each tile with the power of its own sign-off run and
each SRAM with its estimate, so it is an estimate too. The ``power`` check
passes on top-eco-6 (4 of 4 items). Its record gives the sign-off's total
but not its corner or how the tiles are counted in it.

The static drop limit is 3% at 1.25 times peak-load power, which is 2.4% at
peak-load power, shared as 0.6% inside the tile and 1.8% in the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Static drop at peak load
     - Limit
     - Run
   * - tile, VDD and VSS
     - 0.34% and 0.26%
     - 0.6%
     - release-3
   * - top, VDD, VDD_SW and VSS
     - 1.30%, 1.71% and 1.74%
     - 1.8%
     - top-eco-6, sign-off
   * - both levels added, VDD_SW and VSS
     - 2.05% and 2.00%
     - 2.4%
     - top-eco-6's top with release-3's tile

The ``ir`` check passes on every rail of top-eco-6 (3 of 3 items).

Power handshake
---------------

The handshake has four pins. ``pwr_sleep_req`` and ``pwr_good`` come from your
power controller, and ``pwr_sleep_ack`` and ``pwr_off_req`` go back to it.
Treat ``pwr_sleep_req`` as a four-phase request. Hold it high until
``pwr_sleep_ack`` rises, and keep it low until ``pwr_sleep_ack`` falls. Switch
``VDD_SW`` off only while ``pwr_off_req`` is high, and report the rail on
``pwr_good``. Both inputs pass two-flop synchronizers into the core clock, and
both outputs follow the sequencer two ``reg_clk`` edges later. At power-up both
outputs are undefined until ``rst_core_n`` has been low for three core cycles
and two ``reg_clk`` edges have followed.

The cycle counts below are those of the *Bugleweed-FBC interface*, section
"Power handshake". The sequencer registers each lane's empty flag again beside
itself, so every ``quadL_ready`` falls at most four cycles after the drain
condition holds, and a cancelled drain holds every ready low for four cycles.
The top bench's ``sleep`` and ``drain_lanes_last`` runs check both counts.
They pass on the RTL, and on the synthesized and final netlists of top-eco-6
in the sign-off gate-level simulation (20 of 20 items). No run record gives
the counts at the top's ports with routed delays. The four-state power
simulation passes its six runs on the RTL and on top-eco-6's final netlists.

Power-down
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - What happens
     - Time
   * - 1
     - You raise ``pwr_sleep_req``. The lanes go on accepting quads under the
       slot rules.
     - until every lane is drained
   * - 2
     - Every lane and the header cache are empty in the same cycle.
       ``quadL_ready`` falls on every lane at once.
     - at most 4 core cycles after that cycle
   * - 3
     - The sequencer checks the lanes again in the fourth cycle with the lanes
       closed, when their flags show the first cycle with every ready low. A
       quad taken before then cancels the drain, and ``quadL_ready`` rises
       again after 4 cycles low.
     - 4 core cycles
   * - 4
     - The clamps close, the tile clocks stop, the tile resets are asserted and
       ``pwr_off_req`` is raised.
     - one step a core cycle
   * - 5
     - ``pwr_off_req`` rises at the pin.
     - 2 ``reg_clk`` edges later
   * - 6
     - You switch ``VDD_SW`` off and drop ``pwr_good``. Once the sequencer sees
       it low, ``pwr_sleep_ack`` rises at the pin.
     - 2 ``reg_clk`` edges after the sequencer

A quad first offered once every ``quadL_ready`` is low waits for the wake.
Once raised, ``pwr_off_req`` stays high until ``pwr_good`` has been seen low,
even if ``pwr_sleep_req`` falls first.

Power-up
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - What happens
     - Time
   * - 1
     - You drop ``pwr_sleep_req``. The sequencer drops ``pwr_off_req``.
     - the core cycle after the request has passed its synchronizer, and 2
       ``reg_clk`` edges to the pin
   * - 2
     - You switch ``VDD_SW`` on and raise ``pwr_good``. The sequencer waits for
       it to stay high.
     - ``SETTLE`` core cycles (256 after reset)
   * - 3
     - Tiles 0 to 7 restart in turn. Each tile's clock runs with its reset held,
       the reset is released, and the next tile waits.
     - ``RESET_HOLD`` (16) and ``STAGGER`` (32) core cycles a tile
   * - 4
     - The clamps open, every lane's credits are loaded, the lanes accept quads
       and ``pwr_sleep_ack`` drops.
     - in one cycle, and 2 ``reg_clk`` edges to the pin

With the reset values, the restart therefore takes at least 256 + 8 x (16 +
32) = 640 core cycles (0.57 us) from a steady ``pwr_good`` to the first quad.
That sum is derived from the register definitions, not measured. A level of
``pwr_good`` that never fell is not trusted, and a fall during the settle
count starts it again. ``SETTLE``, ``RESET_HOLD``, ``STAGGER`` and
``WAKE_TIMEOUT`` are registers of the register port (*Bugleweed-FBC
interface*, section "Register port"). The sequencer sets
``STATUS.wake_timeout`` when ``pwr_good`` stays low too long during the wait
(*Bugleweed-FBC interface*, section "Power handshake") and goes on waiting.

Rail fault
~~~~~~~~~~

A fall of ``pwr_good`` while the tiles have power closes the clamps within
five core cycles, stops the tile clocks, asserts the tile resets and sets
``STATUS.rail_fault``. The sequencer then restarts the tiles as after a core
reset, and the work that was in the tiles is lost. ``pwr_good`` must fall at
least eight core cycles (7.1 ns) before ``VDD_SW`` leaves its operating range,
or unknown tile outputs can reach the always-on flops. Give your rail monitor
that margin.

``test_mode`` holds ``pwr_off_req`` low, so scan shift never cycles the rail.
A register-domain reset alone leaves the sequencer and both ``pwr_*`` outputs
as they are.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff``, one folder for each
level. It reads the routed databases and the committed sources, and it stops
on any input that is missing. It writes the top's timing views in one
OpenROAD session for each corner, so that each view holds that corner's
delays alone, and the tile instances are timed there by the tile's own view of
the same corner.

.. list-table::
   :header-rows: 1

   * - File, in ``build/handoff/fbc_top`` and ``build/handoff/fbc_tile``
     - Content
   * - ``fbc_top.gds``, ``fbc_tile.gds``
     - layout, the top with the tile's own layout in place
   * - ``fbc_top.lef``, ``fbc_tile.lef``
     - abstract, every layer that the level uses blocked over its area
   * - ``fbc_top_SS.lib``, ``fbc_top_TT.lib``, ``fbc_top_FF.lib`` and the
       tile's three
     - timing views at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
       0 C), in the ``func`` mode
   * - ``fbc_top.v``, ``fbc_tile.v``
     - routed netlists, without fillers and taps
   * - ``fbc_top.spef``, ``fbc_tile.spef``
     - extracted parasitics, one file for every corner
   * - ``fbc_top_func.sdc``, ``fbc_top_sleep.sdc``, ``fbc_top_shift.sdc`` and
       the tile's three
     - constraints of each mode
   * - ``fbc_top.upf``, ``fbc_tile.upf``
     - power intent
   * - ``fbc_top_bumps.csv``, ``fbc_top_bump_feeds.toml``
     - bump map and the feed points under each bump
   * - ``fbc_top_pin_order.txt``, ``fbc_tile_pin_order.txt``
     - pin orders of the south edge and of the tile's spine edge

``build/handoff/work`` holds the logs of the view sessions and the
constraints that they read. The kit has one extraction rule set and no
separate RC corners, so each level has one SPEF, and the same parasitics serve
SS, TT and FF. No slow or fast RC corner exists to hand over. The ``sleep``
mode of the top is its own file read ahead of the functional one
(``fbc_top_sleep.sdc`` then ``fbc_top_func.sdc``).

The views were last written in release-2, from that run's tile and top. The
tile has since been rebuilt in release-3, and the top's reference database is
now top-eco-6, which holds release-3's tile. No ``make handoff`` has run on
either, so the views that you receive are still release-2's. The final
databases of top-eco-6 lie in a copy of top-route-11's build folder, in which
``make`` ran its ECO, final and GDS stages. The functional constraints have
also changed since release-2, so that the multicycle to the scan outputs
covers ``scan_out[20:16]`` alone (commit ``43d8a37``), and a new ``make
handoff`` copies them as committed.

Known limits
------------

* The top is not signed off (section "Status"). Its timing views are written
  from release-2, a database with negative setup and hold slack, and no view
  has been written from top-eco-6.
* The ECO stage of commit ``1e4b713`` does not complete on top-route-11.
  After its flavour swaps its sizing repair stops on a segmentation fault in
  OpenROAD's global router callback, as in top-eco-4. The top's sign-off
  figures that name top-route-11 are therefore those of the routed database
  without an ECO. The ECO stage of commit ``0f0b678`` completes on the same
  database (run top-eco-6, the reference database), and so does the stage
  with the clock corrections (run top-eco-7).
* The clock corrections of the ECO stage are not in the reference database.
  Their routed changes in top-eco-7 fail the sign-off's ``slack`` and
  ``electrical`` checks. Setup at SS misses by up to 47.8 ps on 7 of 26,380
  endpoints (``quad5_data[27]`` to its quad pin register), output setup misses
  by 35.7 ps (``body4_addr[18]``), and hold misses by 0.7 ps at TT and 7.7 ps
  at FF. Nine pins are over the slew limit of 0.32 ns at SS, with up to 0.537
  ns on the scan connections between lane 5's quad pin registers, because the
  stage's hold repair placed its new delay cells beside their loads, far from
  the driving flop. Lane 5's quad inputs had met their budget only while their
  registers were clocked late. Flat timing fails on the top's own paths (setup
  -65.7 ps at SS on 58 endpoints, hold -7.7 ps at FF), and the ``levels``
  check fails because that run's scratch folder held no run of the tile's own
  sign-off (record top-eco-7).
* In the top's views of release-2 the longest tree from ``clk_core`` is
  shorter than the shortest at every corner (340.5 against 458.5 ps at SS),
  which no tree can give. The cause has not been traced. Take the arrival at
  the top's flops from section "Clocks and port budgets" or from the netlist
  and the SPEF, not from those two arcs.
* Each lane's clamps have their own clamp enable flop
  (``u_pwr_seq.clamp_enable[L]$_SDFF_PN1_``) and pass gate, which drives the
  net ``g_lane[L].u_clamp.pass``. Synthesis merges the eight copies of the RTL
  into one, and the flow makes the other seven from that flop at placement
  and stitches them into the top's chains. The routed netlist therefore holds
  seven flops and seven gates that the synthesized netlist does not.
* In release-2 the seven gate copies lost their ``test_mode`` input, so in
  test mode the clamps of lanes 0 to 6 follow their enable flops instead of
  opening. Functional behaviour is as in the RTL, but the top's equivalence
  and RTL checks fail, and the scan shift gives wrong bits on chains 0 to 13.
  Do not use release-2's netlists, which are the hand-off netlists, for
  test-mode work such as pattern generation or scan simulation. The flow is
  fixed (commit ``2967a55``). On top-eco-6 the RTL and equivalence checks
  pass in the sign-off, and the scan shift passes through all 21 chains.
* A source that interleaves pairs of tiles quad by quad does not hold 32
  pixels per clock, because a slot is released only after its sixteenth
  subblock is read. In subblock order such a pair reaches 30.567 pixels per
  clock, and in a random quad order 17.562 and 17.833 (two seeds). These
  were measured with the top bench's ``workload`` run changed to that order
  (*Bugleweed-FBC specification*, section "Source orders"). Tiles sent one
  after another, in every quad order tried, and pairs interleaved by subblock
  hold 32.000.
* The SRAMs have a typical Liberty view only. Their timing carries a 10%
  derate at every corner, and any figure that rests on them is an estimate.
  The same typical view stands in the top's SS, TT and FF views.
* The SRAMs are black boxes in ``fbc_top.gds``, because the kit has no
  layout for them. Take their abstracts from the ASAP7 platform
  (``fakeregfile_128x64``, ``fakeram_256x128`` and ``fakeram7_64x21``).
* The timing views cover the ``func`` mode. Time ``sleep`` and ``shift`` from
  the netlists, the SPEF and the constraints.
* The constraints read ``at_mean_arrival`` from the sign-off command's SDC
  procedures (``/opt/signoff/sdc.tcl``). Without them, replace those lines by
  your own reference to the mean clock arrival.
* ``fbc_top.upf`` loads the tile's power intent from ``upf/fbc_tile.upf``, its
  place in the repository. Point it at the hand-off copy. No tool in this flow
  reads the UPF. The four-state power simulation checks the behaviour that it
  describes.
* Release-3 ran ``make signoff`` from a clean checkout of commit
  ``8a4ed48``. The tile ended SIGNOFF PASS, and ``signoff run --release``
  passed on it. The top had reached its ECO stage's detailed routing when the
  run was recorded, and at that pace the whole run needs eight hours or more,
  so the top's sign-off and the own checks did not run in release-3.
  Release-2, the last clean-checkout run whose top reached its sign-off,
  took 3 hours 6 minutes. ``signoff run --release`` has not run on the top,
  since the top is not signed off.
* The flow is not repeatable across machines. Release-3's tile differs from
  release-2's with the same inputs (setup +9.2 against +16.3 ps at SS, 67 um
  of wire), so release-2's tile views in the hand-off do not describe
  release-3's tile exactly.
* The top's views have not been compared with the flat timing, and the
  project's own timing checks run at SS and FF only.
