Bugleweed-FBC specification
===========================

Bugleweed-FBC is a lossless framebuffer compression encoder. It sits on a mobile
GPU's render-output path, between the eight render-output slices and the
render-output crossbar, and it is built in ASAP7 at 1.125 GHz. The block has
two levels. The always-on top, ``fbc_top``, takes 2x2 RGBA8 quads on eight
lanes, stages them and replays them as 4x4 subblocks to eight encoder tiles.
The encoder tile, ``fbc_tile``, is one hardened partition placed eight times on
a switched rail. The top returns the compressed bodies and the merged tile
headers to the crossbar. The block sustains 32 pixels per clock.

What you see at the ports and registers, the quad and body formats and the
outcome of every collision are given in the *Bugleweed-FBC interface*. This
document does not repeat them. It describes how the design meets that contract
and derives its main sizes and margins. Shared sizes are in the package
``fbc_pkg``.

Data flow
---------

Lanes and staging
~~~~~~~~~~~~~~~~~

Each lane takes one quad (four pixels, 128 bits) per cycle with its position.
The lane's staging buffer is two ``fbc_sram_2p128x64`` instances side by side,
used as one two-port memory of 128 entries of 128 bits. The address is
``{slot, subblock[3:0], quad[1:0]}``, so each slot holds one whole tile and the
four quads of a subblock sit at consecutive addresses. A presence map of 64 bits
for each slot records which quads have arrived.

A lane has two slots, so a source can keep two tiles open. The slot rules
(matching, release, the same tile drawn again) are those of the interface,
section "Quads". A slot stops matching once all 64 of its quads are present.
A later quad with the same tile index then opens the other slot or waits, and
the older slot is replayed first.

Replay and slots
~~~~~~~~~~~~~~~~

The replay unit sends a subblock once its four quads are present and a credit
for the lane's tile is free. It sends the four quads in four consecutive cycles
as beats 0 to 3. It prefers the older slot and switches to the other slot at a
subblock boundary whenever the older slot's next subblock is not complete.
The switch is needed for progress. A source may close tile B while tile A is
still open and then open tile C, and C gets a slot only once B has been
replayed in full. Because subblocks of two tiles can alternate, the tile keeps
one context for each slot, selected by ``sb_slot``.

Credits
~~~~~~~

The top gives each lane ``ENTRIES`` credits, one for each subblock buffer entry
of its tile. The credit loop runs from the replay's credit test to the cycle in
which the returned credit is in the top's counter again:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Level
     - Step
   * - 0
     - top
     - credit test
   * - 1
     - top
     - staging read of quad 0
   * - 2
     - top
     - issue register drives beat 0
   * - 3
     - tile
     - beat 0 sampled (tile cycle 0)
   * - 15 at most
     - tile
     - ``sb_credit`` driven (tile cycle 12 at most)
   * - 16
     - top
     - credit register, credit usable by the next test

The loop is 16 cycles, four in the top and at most twelve in the tile. A lane
issues one subblock every four cycles, so at most four subblocks are inside the
loop at any time and four credits sustain the full rate. Throughput therefore
does not depend on ``ENTRIES`` in its accepted range of 4 to 7. An entry is
held from tile cycle 0 to the compactor's last read at tile cycle 11, so three
entries are busy at full rate. The entries above four absorb stalls of
``body_ready``.

A tile's credits are zero while it is in reset. The sequencer loads ``ENTRIES``
credits into every lane when it opens the clamps.

Throughput
~~~~~~~~~~

A tile takes one subblock of 16 pixels every four cycles. Eight lanes give
8 x 16 / 4 = 32 pixels per clock, which matches the input rate of one quad per
lane per cycle.

Source order
~~~~~~~~~~~~

The rate of 32 pixels per clock holds when every lane's source sends a quad on
every cycle and completes subblocks at least as fast as the replay takes them.
Because the replay reads one quad a cycle, like the source, it runs a steady
distance behind the source. A subblock must be complete when the replay reaches
it, and the older tile must be replayed in full before the source sends the
first quad of a third tile.

To state this exactly, number a lane's accepted quads 0, 1, 2 and so on from
the start of traffic, and number its subblocks in the order that the replay
sends them. The lane accepts a quad every cycle when both of these hold:

* no quad of subblock n comes later than quad 4n + 48,
* the first quad of a third tile is quad 4m + 64 or later, where m counts the
  subblocks replayed up to and including the last subblock of the tile whose
  slot it takes.

The margin of 16 quads between the two figures is the lane's own latency. The
lane must take at most 16 cycles in total from accepting the quad that completes
a subblock to the staging read of that subblock, and from releasing a slot to
accepting a quad into it.

Tiles sent one after another meet the second rule exactly. The first rule then
limits the order within a tile. The distance of an order is the largest amount
by which the quad that completes subblock n exceeds quad 4n. Subblock order has
a distance of 3 and raster order of quads a distance of 9. An order that first
sends three quads of every subblock and then the fourth quads in subblock order
has a distance of 48 and still holds full rate.

These orders lose throughput, although none of them loses data:

* an order that completes a tile's first subblock late (with the fourth quads in
  reverse subblock order it needs a distance of 63),
* two tiles interleaved to their last quads and followed at once by the next
  pair, because the third tile waits for the older slot for a few cycles in
  each pair,
* a source that pauses, or one that completes no subblock, since the replay
  then has nothing to send.

Encoder tile
------------

The tile receives a subblock as four 128-bit beats in consecutive cycles and
accepts one subblock every four cycles. It has these units, one module each:

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Cells (estimate)
   * - ``fbc_ycocg``
     - YCoCg-R of four pixels a beat
     - 1,200
   * - ``fbc_planes``
     - running minimums, residuals, 34-bit keep mask, coded size, raw decision
     - 2,600
   * - ``fbc_sbbuf``
     - ``ENTRIES`` subblock buffer entries
     - 2,600 each, 13,000 at 5
   * - ``fbc_compact``
     - packs the field words and kept planes into 128-bit beats
     - 4,000
   * - ``fbc_offsets``
     - prefix sum of subblock beats into body offsets, header assembly
     - 800
   * - ``fbc_tile_ctrl``
     - entry allocation, credit return, body and header output registers
     - 1,400

An entry holds the subblock from its first beat until the compactor's last read
of it. It contains the raw pixels (512 bits, for the raw fallback), the
transformed channels (544 bits), the channel minimums and keep masks (68 bits)
and the size.

Cycle budget
~~~~~~~~~~~~

Cycles count from the sampling of a subblock's first beat at tile cycle 0.

.. list-table::
   :header-rows: 1

   * - Tile cycle
     - Step
   * - 0 to 3
     - beats 0 to 3 sampled, raw quads written to the entry
   * - 1 to 4
     - YCoCg-R of each beat, running minimums updated
   * - 5
     - final channel minimums
   * - 6
     - residuals and keep mask
   * - 7
     - coded size, raw decision and the subblock's body offset
   * - 8 to 11
     - compactor reads Y, Co, Cg and A (a raw subblock, quads 0 to 3)
   * - 12 at most
     - ``sb_credit``
   * - 16 at most
     - last body beat of the subblock at the port, with ``body_ready`` high

The 12-cycle credit bound and the 16-cycle transit bound are what the credit
loop and the requirements' transit limit need. They hold while ``body_ready``
is high and the slot's previous header has been sent.

Beat alignment
~~~~~~~~~~~~~~

Every subblock starts on a new body beat, and offsets count whole beats. A
subblock therefore takes one to four beats (a coded subblock has at most 31
words, a raw one exactly 32), and a tile that takes one subblock every four
cycles never needs more than one beat a cycle.

Packing words of consecutive subblocks into shared beats fails when a lane
interleaves two tiles. Take two tiles whose first subblocks have 31 words and
whose other subblocks are raw. Each tile context then leaves a raw subblock
starting at word 7 of a beat, so its 32 words touch five beats. Because the
contexts alternate at every subblock, the partial beats at both ends must be
sent each time, and five beats in four cycles cannot be sustained. Alignment
costs at most seven unused words a subblock, which the fixed 1 KB body slot
already allows for.

Compactor
~~~~~~~~~

The compactor takes one channel a cycle over four cycles (Y, Co, Cg, A). The
five field words travel with Y. Its mux network is steered by each kept plane's
rank among the kept planes and by a fill pointer that advances by each cycle's
word count. The pointer update and the steering form one loop that must close
in one cycle at 0.888 ns, so the compactor is written and timed first. The
network takes up to 14 words a cycle (the five field words and up to nine
planes). It emits one 8-word beat a cycle into a one-beat output buffer.

The accumulator holds at least 24 words. Consider three subblocks in a row:
one of 10 words, one with constant Y and every plane of Co, Cg and A (5, 9, 9
and 8 words in its four cycles) and one of opaque colour noise (13, 9, 9 and 0
words). With words packed across subblocks, 9 words are still held when the
third subblock starts. Its first three cycles add 31 words and only 16 leave in
that time, so the accumulator reaches 9 + 31 - 16 = 24 words.

With beat alignment the earlier subblock's last beat leaves in the first cycle
of the next one, which delays that subblock's output by at most one beat. A
subblock has at most 31 words in its first three cycles, so the accumulator
holds at most 31 - 8 = 23 words, and the same sequence reaches exactly 23. The
accumulator is built and timed for 24 words all the same, and the sequence
stays a directed test. The delay of one beat also means that the last beat of
a subblock leaves the compactor at most one cycle after its last read, at tile
cycle 12, which leaves four cycles for the output buffer and registers.

Tile contexts and headers
~~~~~~~~~~~~~~~~~~~~~~~~~

Each slot context holds its tile index, the sizes and the running body offset.
After its sixteenth subblock the context's header (sixteen sizes, body length
and tile index) is copied into a finished-header register of the same slot, so
the running context is free for the slot's next tile. Two headers of one tile
can finish four cycles apart, one from each slot. A tile's completion stalls
only when that slot's previous header has not yet been sent, and then it holds
its last subblock and the credit for it.

Header path and cache
---------------------

Each tile sends a finished header to the header cache over a 32-bit serial path
in four beats after a one-cycle grant. The path is registered in every spine
segment, because the header path from column 0 runs about 520 um to the east
block. One arbiter grants one tile at a time, so a single deserializer serves
all eight tiles. At full rate a tile finishes one header every 64 cycles, so
the eight tiles send eight headers every 64 cycles and keep the serial path busy
for 32 of them.

The cache is direct mapped, with 64 sets of one 64-byte line in an
``fbc_sram_256x128`` data SRAM and an ``fbc_sram_64x21`` tag SRAM. The tag word
holds a valid bit, the presence mask of the line's four headers and a 16-bit
tag, which uses all 21 bits. Set, tag and line are taken from the tile index as
given in the interface, section "Header cache". The tag SRAM has one port, so
an insert reads the tag word and writes it back later. A header whose set is
still in the tag pipeline is stalled until the write lands or is given the
pending tag word, so two headers of one line are never merged from a stale tag
word.

The tag SRAM has no reset. After a core reset the cache writes all 64 tag words
invalid, one a cycle. The sweep ends long before the first header can arrive,
because the restart after a core reset takes at least 640 cycles with the reset
values of ``SETTLE``, ``RESET_HOLD`` and ``STAGGER``.

Register port and its crossing
------------------------------

The register port is a four-phase handshake on ``reg_clk``, and the registers
are held in the core domain. ``reg_req`` passes into the core domain through an
``fbc_sync2``. The core samples ``reg_we``, ``reg_addr`` and ``reg_wdata``,
which the source holds stable, performs the access and holds the read data. Its
acknowledge returns through an ``fbc_sync2`` on ``reg_clk``, and ``reg_ack``
and ``reg_rdata`` leave from ``reg_clk`` registers. Each held multi-bit value is
sampled only after the synchronized request or acknowledge that follows it, and
these paths are bounded by a maximum delay of one core period.

``pwr_sleep_req`` and ``pwr_good`` pass into the core domain through
``fbc_sync2``. ``pwr_sleep_ack`` and ``pwr_off_req`` follow the sequencer
through ``fbc_sync2`` instances on ``reg_clk`` that ``rst_reg_n`` does not reset,
so a register-domain reset never moves the rail. ``test_mode`` forces
``pwr_off_req`` low after its synchronizer, so scan shift cannot cycle the rail.

Power sequencer
---------------

The sequencer ``fbc_pwr_seq`` runs on ``core_clk`` and follows the wake-up
controller of "A Low-Cost Audio Computer for Information Dissemination Among
Illiterate People Groups", section II.G. Power returns first, a programmed
settle time passes, and the units then restart one at a time so that their
current steps do not coincide. It drives the clamp enable, the eight tile clock
gates and the eight tile resets.

.. list-table::
   :header-rows: 1

   * - State
     - Clamps
     - Tiles
     - ``pwr_off_req``
     - Leaves when
   * - ``AWAKE``
     - open
     - running
     - 0
     - ``pwr_sleep_req`` rises (to ``DRAIN``)
   * - ``DRAIN``
     - open
     - running
     - 0
     - the lanes are drained (to ``POWER_DOWN``)
   * - ``POWER_DOWN``
     - closed
     - stopped, in reset
     - 1
     - ``pwr_good`` is low (to ``ASLEEP``)
   * - ``ASLEEP``
     - closed
     - stopped, in reset
     - 1
     - ``pwr_sleep_req`` falls (to ``WAKE``)
   * - ``WAKE``
     - closed
     - stopped, in reset
     - 0
     - ``pwr_good`` rises (to ``SETTLING``)
   * - ``SETTLING``
     - closed
     - stopped, in reset
     - 0
     - ``pwr_good`` has been high for ``SETTLE`` cycles (to ``RESTART``)
   * - ``RESTART``
     - closed
     - started in turn
     - 0
     - tile 7 has finished its stagger (to ``OPEN``)
   * - ``OPEN``
     - opening
     - running
     - 0
     - after one cycle (to ``AWAKE``)

``pwr_sleep_ack`` rises on entry to ``ASLEEP`` and falls in ``OPEN``. In
``DRAIN`` the lanes go on accepting quads under the normal slot rules, because
refusing a second tile while one is open would deadlock a source that
interleaves two tiles. The
lanes count as drained when every slot is empty, no quad is valid, every credit
is back, every body beat is sent and every header is in the cache, and
``quadL_ready`` is low from the next cycle. In ``RESTART`` each tile in turn
gets its clock with its reset held for ``RESET_HOLD`` cycles, then its reset is
released and ``STAGGER`` cycles pass. ``OPEN`` opens the clamps and loads every
lane's credits.

``WAKE`` waits for a rising edge of ``pwr_good`` and does not trust a level that
never fell. Its time-out (``WAKE_TIMEOUT``) sets ``STATUS.wake_timeout`` and the
wait goes on. In ``SETTLING`` a fall of ``pwr_good`` starts the count again, and
the sequencer stays clamped.

A fall of ``pwr_good`` in ``OPEN``, ``AWAKE`` or ``DRAIN`` is a rail fault.
The clamps close in that cycle, the tile clocks stop, the tile resets are
asserted, ``STATUS.rail_fault`` is set and the sequencer goes to ``SETTLING``.
A fall in ``RESTART`` stops and resets the tiles and returns to ``SETTLING``
without setting the fault, because the clamps have not yet opened.

Treat ``pwr_sleep_req`` as a four-phase request. Hold it high until
``pwr_sleep_ack`` rises, and keep it low until ``pwr_sleep_ack`` falls. A
request that is already high when the sequencer leaves a core reset is served
once the tiles are awake.

Resets
------

Each reset port passes through an ``fbc_sync2`` in its own domain, and the logic
uses the synchronized reset synchronously. The logic therefore enters reset at
the second clock edge after the port falls and leaves it at the second edge
after the port rises. Hold a reset for at least four cycles of its clock. What
each reset does alone is given in the interface, section "Resets". Inside the
block this means the following.

A core reset alone empties the lanes, the staging presence maps, the header
cache and the tiles, and puts the sequencer in ``SETTLING`` with the clamps
closed, the tiles in reset and ``pwr_off_req`` low. A ``pwr_good`` that is
already high counts from the first cycle, so a rail that never went down is
accepted after ``SETTLE`` cycles without an edge. If ``pwr_good`` falls, the
sequencer stays clamped and starts the count again. The register-port handshake
in the core domain is reset, and a request that is still high when the reset
ends is performed on the reset values.

A register-domain reset alone resets the ``reg_clk`` side of the register
handshake. It leaves the registers, the sequencer and the ``pwr_*`` output
synchronizers alone, so ``pwr_sleep_ack`` and ``pwr_off_req`` keep following the
sequencer.

No port accepts a transfer while the logic behind it is in reset.
``quadL_ready`` stays low until ``OPEN``, ``bodyL_valid`` and ``hdr_valid`` are
low, and ``reg_ack`` stays low while either domain of the register port is in
reset. The first transfer after a reset ends is taken normally, so a register
request raised in the first ``reg_clk`` cycle after ``rst_reg_n`` is released is
performed.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Reaches
   * - ``core_clk``
     - ``clk_core``
     - 0.888 ns (1.125 GHz)
     - lanes, header cache, registers, sequencer, tiles through one
       ``fbc_icg`` each
   * - ``reg_clk``
     - ``clk_reg``
     - 4.0 ns (250 MHz), asynchronous to ``core_clk``
     - register port and power handshake

In scan shift both clocks run at 10 ns (100 MHz) from their own ports.

.. list-table::
   :header-rows: 1

   * - Mode
     - Top
     - Tile
   * - ``func``
     - both clocks at speed, ``scan_en`` and ``test_mode`` low
     - clock at speed
   * - ``sleep``
     - tiles off, clamp enable held by case analysis, clocks as in ``func``
     - restart window, ``rst_n`` held low by case analysis, clock at speed
   * - ``shift``
     - ``scan_en`` and ``test_mode`` high, both clocks at 10 ns
     - ``scan_en`` high, clock at 10 ns

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Every flop is a scan flop. Each tile has two chains of its own, and the top has
four chains on ``core_clk`` and one on ``reg_clk``, so no chain crosses the power
boundary or a clock domain. Tile scan inputs come straight from top ports, and
tile scan outputs pass through their clamps. In ``shift`` the clamps are held
open by ``test_mode``. The port order of the 21 chains is in the interface,
section "Top ports".

Clock gates are ``fbc_icg`` instances with ``scan_en`` as test enable. One
gates each subblock buffer entry inside the tile, and one in the top gates each
tile's clock for the sequencer.

Power domains and supply
------------------------

The tiles share ``VDD_SW``, which the SoC switches off between frames. The top
(lanes, staging SRAMs, header cache, registers, sequencer, clamps and tile clock
gates) is on ``VDD``. ``VSS`` is common and joined in metal. The UPF for each
level (``fbc_top`` and ``fbc_tile``) states the two domains, their power states
and the isolation by the top's clamps. The clamps are ordinary AND gates behind
the wrapper ``fbc_clamp`` in the always-on domain, and they force every tile
output, scan outputs included, to its idle value. No level shifters are needed,
and the switch is outside the block. Tiles keep no state through sleep and are
reset on wake.

Bumps lie on a 50 um array. Over a tile they carry ``VDD_SW`` and ``VSS`` and
elsewhere ``VDD`` and ``VSS``, which gives each tile one or two switched-rail
bumps. IR analysis is fed at every bump of the project's bump map.

The static drop limit is 3% at 1.25 times peak-load power. Static drop scales
with current, so this is 3% / 1.25 = 2.4% at peak-load power. Drops at the two
levels add, and the 2.4% is shared as 0.6% inside the tile and 1.8% in the top.
The power workload is the peak load, incompressible noise on all eight lanes
with every ready high.

SRAM power for drop analysis is taken from the requirements' estimates:

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Macro
     - Count
     - Each
     - Total
   * - ``fbc_sram_2p128x64``
     - ``fakeregfile_128x64``
     - 16
     - 3 mW
     - 48 mW
   * - ``fbc_sram_256x128``
     - ``fakeram_256x128``
     - 1
     - 4 mW
     - 4 mW
   * - ``fbc_sram_64x21``
     - ``fakeram7_64x21``
     - 1
     - 1 mW
     - 1 mW

The fake SRAM Liberty also charges internal power at every clock edge (about
6 mW for a regfile at speed), which would be counted on top of the estimate. The
flow and sign-off therefore read a run-time copy of each SRAM Liberty, written
into the build folder with its internal power removed, so each SRAM counts with
exactly its estimate. Drop figures that rest on these SRAMs are estimates. The
SRAM Liberty is typical only, so SRAM timing carries a 10% derate and is an
estimate too.

Floorplan
---------

The die is about 590 x 185 um. A horizontal spine of about 50 um runs across it,
and four columns of two tiles straddle the spine, a row of four north of it and
a row of four south. North tiles are placed R0 with their pins on the south
edge, and south tiles MX with their pins on the north edge, so both keep the
same pin order along x. Channels between the tiles of a row are at most 12 um
and plain, with hard placement blockages. An east block, full height and about
30 um wide, holds the header cache, the registers, the sequencer and the
north-edge ports. Four 129.6 um tiles, three 12 um channels and the east block
take 584 um, and two 64.8 um tile rows and the spine take 180 um.

The south edge abuts the render-output crossbar. Its ports are in the crossbar's
lane order from west to east, with ``quadL_*`` then ``bodyL_*`` for each lane,
``clk_core`` and ``rst_core_n`` at the centre and ``hdr_*`` at the east end. The
register port, the power handshake and the test ports are on the north edge
above the east block. Lane L goes to column L/2, rounded down (the south tile
for even L, the north tile for odd L), so each lane's streams run straight up
from its pins, over the south tile on M7, into its spine segment. Each segment
holds two lanes' port registers, staging SRAMs, replay logic, clamps and tile
clock gates.

A column's two lanes carry 658 signals over the south tile (160 for a quad
stream and 169 for a body stream, with the widths of the interface). M7 has a
64 nm pitch, so they take about 42 um of M7 tracks across the tile's 129.6 um.
The bundles are placed between the planned strap positions.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Place
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 16
     - spine, four in each segment
   * - ``fakeram_256x128``
     - 16.72 x 84
     - 1
     - east block
   * - ``fakeram7_64x21``
     - 5.51 x 11.2
     - 1
     - east block

The macros have every pin on the left edge on M4, so each is placed R0 or MY to
face its logic.

Tile outline
~~~~~~~~~~~~

The tile is 2:1 at 56% utilization and pins out on the long edge that faces the
spine. For a cell area A the outline is W x W/2 with W = sqrt(2 A / 0.56),
rounded up to whole rows (0.27 um) and whole 54 nm placement sites. The
planning outline of 129.6 x 64.8 um (240 rows) holds 4,700 um² of cells, about
0.20 um² for each of 23,000 cells.

The tile has 373 signal pins with the widths of the interface (160 for the
subblock stream, 169 for the body stream, 35 for the header path and nine
others). On the 129.6 um edge that is one pin in about seven M5 tracks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Measured by
   * - tile cell area
     - pending
     - first tile synthesis, to be recorded in the run record
   * - tile outline
     - pending
     - derived from the cell area above

.. The two "pending" rows are replaced by the measured area and outline, with
   the name of the run record, when the first tile synthesis has run.

Layers
~~~~~~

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

Timing budgets
--------------

Every tile port is registered inside the tile. Each path across the tile
boundary is split so that both shares and the 25 ps setup uncertainty fit in
0.888 ns, which leaves 0.863 ns for the two shares.

.. list-table::
   :header-rows: 1

   * - Path
     - Top
     - Tile
     - Sum
     - Spare
   * - into the tile
     - 0.40 ns
     - 0.40 ns
     - 0.80 ns
     - 63 ps
   * - out of the tile
     - 0.45 ns (wire, clamp and setup)
     - 0.35 ns
     - 0.80 ns
     - 63 ps

Equal shares of 0.45 ns would sum to 0.90 ns, so both levels could pass alone
while flat timing failed by 37 ps. The shares count from the mean clock arrival
on each side. The top's tree must therefore reach each tile's clock pin earlier
by the tile's own insertion delay, and the spare covers what remains of the
mismatch. Flat timing across the hierarchy checks the result.

At the top ports the budgets leave this much inside the block:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside
     - Left inside
   * - ``quadL_*``, ``bodyL_ready`` and ``hdr_ready`` inputs
     - 0.400 ns input delay
     - 0.463 ns from pin to port register
   * - ``bodyL_*``, ``hdr_*`` and ``quadL_ready`` outputs
     - 0.445 ns output delay
     - 0.418 ns from port register clock to pin
   * - ``reg_*`` and ``pwr_*``
     - 1.6 ns on ``reg_clk``
     - 2.375 ns

About 2,800 port registers serve the south edge, spread over the 590 um width
of the die. Their output paths need strong flops or a buffer after them to meet
0.418 ns, and sign-off checks the clock skew at these registers.

Size estimates
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate (cells)
     - Sign-off size
   * - ``fbc_tile``
     - 23,000 at ``ENTRIES`` = 5 (20,400 at 4, 28,200 at 7)
     - 46,000
   * - ``fbc_top``
     - 20,000
     - 34,000

With eight tiles the block comes to about 204,000 cells and 18 SRAMs. The
tile's estimate is the sum of its units above. ``ENTRIES`` is set after
the first synthesis to bring the tile nearest 23,000 cells, within 4 to 7.
The top's own units come to about 20,000 cells:

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Cells (estimate)
   * - ``fbc_lane`` (port registers with skid entries, staging control, replay,
       credit counter)
     - 8
     - 1,900 each
   * - ``fbc_clamp``
     - 8
     - 200 each
   * - ``fbc_hdr_cache`` (arbiter, deserializer, tag and data pipeline,
       write-back)
     - 1
     - 1,800
   * - ``fbc_regs`` and the register-port crossing
     - 1
     - 1,000
   * - ``fbc_pwr_seq`` with the tile clock gates and resets
     - 1
     - 300
   * - reset synchronizers and test control
     - 1
     - 200

This is above the requirements' estimate of 17,000 because every stream that
crosses a registered boundary needs a skid entry. The sign-off sizes are twice
the requirements' estimates of 23,000 and 17,000 cells. The design is neither padded
nor cut to meet an estimate.

Model checking
--------------

.. Replace this section with the results of the Murphi models of the lane
   protocol and the header-cache pipeline: what each model covers, what it
   leaves out, what its writer had to decide, and the counterexamples found.

Placeholder: the results of the Murphi models of the lane protocol and the
header-cache pipeline are entered here once the models have run. No result is
recorded yet.
