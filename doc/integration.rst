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
kept with the project, and ``record release-6`` refers to the record of that
name.

The current database of both levels is release-6. In that run ``make
signoff`` started from a clean checkout of commit ``219d86b``, and the
checkout was brought forward to commits ``b887273``, ``35787cf``,
``67a5e68``, ``cfe8973``, ``7f1c674`` and ``36e8821``, each before the stages
that it changes had started. The tile's build folder was taken over from
release-5. The tile's inputs are the same in both runs and the flow judges a
stage by the content of its inputs, so the tile was not rebuilt, and its
figures are those of release-5's tile. Some of the project's own checks had
not completed on release-6 when these notes were written. Their rows name the
older run that last measured them and say that it is not the current
database.

``make handoff`` ran in release-6 and wrote the views of both levels from its
databases. The figures below that are marked ``make handoff`` were read from
release-2's views and have not been read again from release-6's.

Status
------

The tile is signed off. On release-6 it ends SIGNOFF PASS in the ``func``,
``sleep`` and ``shift`` modes (27 checks), and ``signoff run --release``
passes on it (28 checks).

The top is signed off on release-6. Its ECO stage repairs the routed and extracted
database with flavour swaps, sizing, clock corrections and hold repair, and
routes only the nets that it has changed, with every other wire held and
checked unchanged. On release-6 every timing item of the top's sign-off
passes in every mode and corner. The sign-off still ends SIGNOFF FAIL with 28
checks passed, because the ``slack`` check also judges a pending row written
for release-5's setup miss, under which nothing fails any more ("nothing
fails under the pending row fbc_top:slack: remove the row"). That row has
since been removed (commit ``36e8821``), and ``signoff run --release`` then
ended SIGNOFF PASS on the same databases with 30 checks. Both levels are
signed off on release-6.

Among the checks that pass are ``electrical``, ``equiv``, ``rtl``,
``gatesim`` (24 items, every bench run on the synthesized and the final
netlist), ``crossings``, ``clocks``, ``power``, ``ir``, ``routing``,
``levels``, DRC and LVS. The top bench covers 99.36% of lines and 99.12% of
branches, and it catches 93.3% of all mutants and 100% of the control
mutants.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
     - Run
   * - tile, setup after extraction at SS, TT and FF, every mode
     - +17.3, +147.2 and +201.6 ps
     - 0
     - release-6, tile sign-off
   * - tile, hold after extraction at FF, every mode
     - +8.3 ps
     - 0
     - release-6, tile sign-off
   * - tile, slew, every mode and corner
     - 0.2615 ns worst, 0 pins over
     - 0.32 ns
     - release-6, tile sign-off
   * - tile, port registers against their mean at SS, TT and FF
     - 13.9, 12.5 and 11.4 ps, 0 of 380 over
     - 44.4 ps
     - release-6, tile sign-off
   * - tile, clock slew at TT
     - 43.5 ps, 0 pins over
     - 60 ps
     - release-6, tile sign-off
   * - top, setup after extraction at SS in ``func``, ``sleep`` and
       ``shift``
     - +10.7, +5.7 and +247.3 ps
     - 0
     - release-6, top sign-off
   * - top, worst setup paths at SS in ``func``
     - +10.7 ps to the output ``body2_data[35]``, +11.0 ps from the input
       ``quad1_pos[4]`` to lane 1's quad pin register
     - 0
     - release-6, top sign-off
   * - top, hold after extraction at FF, every mode
     - +3.2 ps (lane 6's quad pin register to its skid register)
     - 0
     - release-6, top sign-off
   * - top, hold after extraction at SS, every mode
     - +5.2 ps
     - 0
     - release-6, top sign-off
   * - top, slew, every mode and corner
     - 0.294 ns worst, 0 pins over
     - 0.32 ns
     - release-6, top sign-off
   * - top, port registers against their mean at SS, TT and FF in ``func``
     - 35.2, 27.2 and 28.6 ps, 0 of 4,550 over
     - 44.4 ps
     - release-6, top sign-off
   * - top, clock slew at TT
     - 47.9 ps, 0 pins over
     - 60 ps
     - release-6, top sign-off
   * - top, cells after synthesis and placed, wire
     - 42,197 and 57,651 cells, 736,971 um
     - none
     - release-6, top sign-off

The project's own checks run one after another beside the top's sign-off.
On release-6 the scan shift, the channel check and the UPF check pass, and
flat timing and the clock check across both levels fail. The hand-off and
the four-state power simulations pass as well:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - scan shift through every chain (``make scan-shift``)
     - PASS, 21 chains in Verilator and in four-state Icarus,
       ``pwr_off_req`` low throughout
     - release-6
   * - flat timing of the top with its tiles (``make flat-timing``)
     - FAIL in ``func`` and ``sleep``: setup into the tiles -42.3 ps at SS
       on 18 endpoints, from lane 1's ``tile_rst_n`` into its tile. The top's
       own paths +4.2 ps, out of the tiles +102.5 ps, inside them +17.3 ps,
       hold +3.2 ps at FF. ``shift`` passes
     - release-6
   * - port registers of both levels together against their mean, SS and
       FF (``make clock-skew``), limit 44.4 ps
     - FAIL, 54.2 and 27.6 ps
     - release-6
   * - channels between the tiles (``make fbc_top-channels``)
     - PASS, 6 channels of 10.908 um, no cell but taps, fillers and decaps
     - release-6
   * - power intent on the final databases (``make upf-check``)
     - PASS, 896,956 checks, all 1,648 tile outputs reaching the top
       through their clamps alone, each lane's clamps on their own enable
       flop
     - release-6
   * - four-state power simulation on the final netlists (``make
       power-sim-netlist``)
     - PASS, 6 runs
     - release-6
   * - hand-off views (``make handoff``)
     - written
     - release-6

On release-6, flat timing's reset net into lane 1's tile runs 328 um from
its last buffer (``place5525``) to the tile's pin and reaches the tile's
first cell inside it (``hold7331``) over 186.3 ps of wire with a 559.9 ps
edge. The top's sign-off sees that edge at the pin, but the tile's view
gives the pin one setup figure (30.8 ps at SS) that does not depend on the
edge, and the tile's sign-off sees the input from its own driving cell, so
neither times the slow edge inside the tile. The views carry no transition
limit on the tile's inputs either, so neither sign-off checks the kit's
320 ps limit at the cells that they drive. Read with the tile's SS view on
the top's sign-off parasitics at SS (release-6, a scratch run of OpenSTA
not kept in the repository), 12 of the 1,352 tile input pins exceed it,
up to 724.8 ps at tile 0's ``scan_in[0]``: ten scan inputs, lane 1's
``rst_n`` and lane 0's ``hdr_gnt``. Expect those nets to need a nearer or
stronger driver, and the views a limit on their inputs. The
last run in which flat timing passed is top-eco-6, with release-3's tile.
Its worst slack in ``func`` by class of path:

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup at SS
     - Hold at FF
     - Run
   * - into the tiles
     - +32.3 ps
     - +2.3 ps
     - top-eco-6, not the current database
   * - out of the tiles
     - +64.5 ps
     - +5.9 ps
     - top-eco-6, not the current database
   * - inside the tiles
     - +9.2 ps
     - +7.2 ps
     - top-eco-6, not the current database
   * - the top's own paths
     - +0.7 ps
     - +4.3 ps
     - top-eco-6, not the current database

Flat timing takes the port budgets' reference register over the registers of
both levels, so it can read the top's own paths a few picoseconds away from
the top's sign-off (on top-eco-6, +0.7 against +6.7 ps).

Expect every view to change when ``make handoff`` runs on the current
database.

Outline and layers
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - top outline
     - 618.084 x 192.780 um (119,154 um2)
     - release-6, top sign-off
   * - spine, across the die
     - from y = 71.010 to 121.770 um (50.76 um)
     - release-5, not measured on release-6
   * - east block, full height
     - from x = 585.252 um to the east edge (32.83 um)
     - release-5, not measured on release-6
   * - tile column pitch
     - 148.608 um
     - release-5, not measured on release-6
   * - channels between the tiles of a row
     - 10.908 um
     - release-5, not measured on release-6
   * - tile outline
     - 137.70 x 68.85 um (9,480.65 um2)
     - release-6, tile sign-off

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
placement estimates at SS. It counts a tile at its pin plus its view's
insertion delay plus 45 ps, because the top's register tree routes faster
than its estimate while the trunk to the tile clock gates does not (record
top-route-11). The trunk and the tree's long wires are repeated ahead of the
balancing (record top-route-12).

On the routed and extracted top the ECO stage corrects the tree before it
repairs the data paths (*Bugleweed-FBC specification*, section "Clock
tree"). It splits slow leaves and brings late port registers towards their
mean by threshold flavour swaps of tree cells, which change no wire. A leaf
that an earlier pass has split is left whole, because a second split
overloaded the balance buffer above it (commit ``7f1c674``). The stage's own
timing has placed the port registers differently from the sign-off (record
release-5), so take the arrivals from the sign-off rows below.

The recorded arrivals, at SS where the row names no corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - mean arrival at the top's port registers from ``clk_core``,
       extracted wires, SS, TT and FF, ``func``
     - 659.7, 471.6 and 363.4 ps
     - release-6, top sign-off
   * - mean arrival at the top's port registers from ``clk_reg``,
       extracted wires, SS, TT and FF
     - 80.2, 56.3 and 42.6 ps
     - release-6, top sign-off
   * - the top's port register farthest from that mean, extracted wires
     - 624.5 ps, 35.2 ps early (``out_select[2]`` of lane 2's body slice)
     - release-6, top sign-off
   * - mean arrival at the tile's port registers from ``clk``, SS, TT and
       FF
     - 297.8, 208.0 and 157.1 ps
     - release-6, tile sign-off
   * - tile clock pins, global routes
     - 453.3 to 456.6 ps for lanes 0 to 3, 473.8 to 476.8 ps for lanes 4
       to 7
     - release-5, route stage, not the current database
   * - the tile's port registers against the top's boundary registers, SS
       and FF
     - mean +6.4 and +18.9 ps (the tile later), worst pair 99.6 and 81.3 ps
     - top-eco-6 (``make clock-skew``), not the current database
   * - the tile's port registers against the top's boundary registers, SS,
       with clock corrections in the ECO stage
     - mean +22.7 ps (the tile later), worst pair 92.6 ps. The record gives
       no FF figures.
     - top-eco-7 (``make clock-skew``), not the current database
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

The tile clock pins of lanes 4 to 7 trail those of lanes 0 to 3 on the
global routes of release-5, because the trunk's root net routes its east
branch far slower than its estimate. No arrival at the tile clock pins on
extracted wires is recorded for release-6, because the clock check across
both levels has not run on it.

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
Hold each reset low for at least four cycles of its own clock. At power-up,
hold both resets low and release ``rst_core_n`` no earlier than ``rst_reg_n``:
the core side of the register crossing has no reset and is defined only once
the register-domain reset has cleared the request, so a core reset that ends
first can perform an access that the register port never received, a write to
``SETTLE`` or ``CONTROL.flush`` for example. What each reset does alone is
given in the *Bugleweed-FBC interface*, section "Resets".

The block has 21 scan chains. Chain ``2t + c`` is chain c of tile t, chains 16
to 19 are the top's on ``core_clk`` and chain 20 is the top's on ``reg_clk``,
so no chain crosses the power boundary or a clock domain. Every scan flop has
only an inverted output, so a chain with an odd number of flops delivers its
bits inverted.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops a chain
     - Run
   * - ``2t``, chain 0 of tile t (inverting)
     - ``core_clk`` through the tile clock gate
     - 3,665
     - release-5, ``make scan-shift``, the same tile as release-6
   * - ``2t + 1``, chain 1 of tile t
     - ``core_clk`` through the tile clock gate
     - 3,664
     - release-5, ``make scan-shift``, the same tile as release-6
   * - 16 to 19 (inverting)
     - ``core_clk``
     - 2,923, 2,923, 2,923 and 2,921
     - release-5, ``make scan-shift``, not the current database
   * - 20 (inverting)
     - ``reg_clk``
     - 71
     - release-5, ``make scan-shift``, not the current database

Hold ``test_mode`` high in scan shift. It opens the clamps for the tile
chains and keeps ``pwr_off_req`` low. The scan shift passes through all 21
chains on release-6's final netlists. In release-2's netlists, which the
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
   * - the whole block at SS in ``func``, every tile and SRAM included
     - 184.7 mW
     - release-6, top sign-off
   * - one tile at SS in ``func``
     - 13.40 mW
     - release-6, tile sign-off
   * - SRAMs, estimate for drop analysis
     - 3 mW a regfile (16), 4 mW the header data SRAM, 1 mW the tag SRAM
     - *Bugleweed-FBC specification*, section "Power domains and supply"

The top's sign-off counts each tile with the power of the tile's own
sign-off run and each SRAM with its estimate, so the block's figure is an
estimate too.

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
     - release-6, tile sign-off
   * - top, VDD, VDD_SW and VSS
     - 1.31%, 1.71% and 1.74%
     - 1.8%
     - release-6, top sign-off
   * - both levels added, VDD_SW and VSS
     - 2.05% and 2.00%
     - 2.4%
     - release-6, the sum of the two rows above

The top's drop rests on the SRAM estimates and is an estimate as well.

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
They pass on the RTL, and on the synthesized and final netlists of release-6
in the sign-off gate-level simulation (24 of 24 items). No run record gives
the counts at the top's ports with routed delays. The four-state power
simulation (``scripts/power_sim.sh``, six runs of the handshake and the
resets) runs on the RTL in CI and on the final netlists by ``make
power-sim-netlist``; section "Status" gives its result.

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

The views were written by ``make handoff`` in release-6, from that run's
tile and top, with the constraints as committed.

Known limits
------------

* The top's flat timing and the clock check across both levels fail on
  release-6 (section "Status").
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
  Do not use release-2's netlists for test-mode work such as pattern generation or scan simulation. The flow is
  fixed (commit ``2967a55``). On release-6 the RTL and equivalence checks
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
* The flow is not repeatable across machines. Release-6 keeps release-5's
  tile, which differs from release-4's with the same inputs (setup +17.3
  against +7.5 ps at SS, 67 um of wire), so release-2's tile views in the
  hand-off do not describe the current tile exactly.
* The top's views have not been compared with the flat timing, and the
  project's own timing checks run at SS and FF only.
