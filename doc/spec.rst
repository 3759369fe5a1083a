Bugleweed-FBC specification
===========================

Bugleweed-FBC is a lossless framebuffer compression encoder. It sits on a mobile
GPU's render-output path, between the eight render-output slices and the
render-output crossbar, and it is built in ASAP7 at 1.125 GHz. The block has
two levels. The always-on top, ``fbc_top``, takes 2x2 RGBA8 quads on eight
lanes, stages them and replays them as 4x4 subblocks to eight encoder tiles.
The encoder tile, ``fbc_tile``, is one hardened partition placed eight times on
a switched rail. The top returns the compressed bodies and the merged tile
headers to the crossbar. The block sustains 32 pixels per clock when every
lane sends its tiles one after another or interleaves them by subblock
(section "Source orders").

What you see at the ports and registers, the quad and body formats and the
outcome of every collision are given in the *Bugleweed-FBC interface*. This
document does not repeat them. It describes how the design meets that contract
and derives its main sizes and margins. Shared sizes are in the package
``fbc_pkg``.

Data flow
---------

Lanes and staging
~~~~~~~~~~~~~~~~~

Each lane (``fbc_lane``) takes one quad (four pixels, 128 bits) per cycle with
its position. The quad port (``fbc_quad_port``) is an input register, loaded in
every cycle that ``quadL_ready`` is high, followed by a register slice with
one skid entry, and ``quadL_ready`` comes from a flop. Port signals reach
only the input register and the few control flops, never a clock gate or a
data select, because the lane's clock gates are clocked ahead of their flops
and a 400 ps input delay leaves too little for either. For the same reason
the body port's slice (``fbc_skid``) and the header cache's output queue are
rings with read and write pointers, and their ports' ready reaches only the
count and the read pointer. The lane's staging buffer
is two ``fbc_sram_2p128x64`` instances side by side, used as one two-port memory
of 128 entries of 128 bits. The address is ``{slot, subblock[3:0], quad[1:0]}``,
so each slot holds one whole tile and the four quads of a subblock sit at
consecutive addresses. A presence map of 64 bits for each slot records which
quads have arrived.

A lane has two slots, so a source can keep two tiles open. The slot rules
(matching, release, the same tile drawn again) are those of the interface,
section "Quads". A quad that matches an open slot is written at once. A quad
that matches neither slot opens a free one, and while both are in use it waits
in the port registers. The port's ``quadL_ready`` falls only when they hold
three quads, which is the only way a lane refuses a quad while it is open. The
ready flop keeps a place for a quad taken in the cycle that the slice stops,
so the three registers still take one quad a cycle.

Each slot keeps a flag that is set when the last of its 64 positions is first
written. A full slot no longer matches, so a later quad with the same tile
index opens the other slot or waits. The presence map stays set until the slot is released, and it is
cleared only when the slot opens again.

Replay and slots
~~~~~~~~~~~~~~~~

The replay unit sends a subblock once its four quads are present and a credit
for the lane's tile is free. It reads the four quads in four consecutive cycles
and sends them as beats 0 to 3. The quad written in the current cycle counts as
present, so the subblock that it completes can be picked in the same cycle.

Replay prefers the older slot and switches to the other slot at a subblock
boundary whenever the older slot's next subblock is not complete. The switch is
needed for progress. A source may close tile B while tile A is still open and
then open tile C, and C gets a slot only once B has been replayed in full.
Because subblocks of two tiles can alternate, the tile keeps one context for
each slot, selected by ``sb_slot``. A slot is released in the cycle after its
sixteenth subblock is read from staging. If the other slot is still busy, it
becomes the older one.

Credits
~~~~~~~

The top gives each lane ``ENTRIES`` credits, one for each subblock buffer entry
of its tile. The credit loop runs from the replay's credit test to the cycle in
which the returned credit can be spent again:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Level
     - Step
   * - 0
     - top
     - credit test, subblock picked
   * - 1
     - top
     - staging read of quad 0
   * - 2
     - top
     - read data loaded into the issue register
   * - 3
     - top
     - beat 0 at the tile's ``sb_*`` pins, sampled at the end of the cycle
   * - 4
     - tile
     - tile cycle 0, beat 0 in the tile's input register
   * - 15
     - tile
     - ``sb_credit`` at the pin (tile cycle 11)
   * - 16
     - top
     - credit register, spent by a credit test in the same cycle

The loop is 16 cycles, four in the top and twelve in the tile. A lane issues one
subblock every four cycles, so at most four subblocks are inside the loop and
four credits sustain the full rate. Throughput therefore does not depend on
``ENTRIES`` in its accepted range of 4 to 7. An entry is held from tile cycle 0
to the compactor's last read at tile cycle 10, so three entries are busy at
full rate. Entries beyond three absorb stalls of ``body_ready``.

A tile's credits are zero while its clamps are closed. The sequencer loads
``ENTRIES`` credits into every lane in the cycle that it opens the clamps.

Throughput
~~~~~~~~~~

A tile takes one subblock of 16 pixels every four cycles. Eight lanes give
8 x 16 / 4 = 32 pixels per clock, which matches the input rate of one quad per
lane per cycle.

Source orders
~~~~~~~~~~~~~

A lane that holds two open tiles refuses a quad only when that quad opens a
third tile, so 32 pixels per clock hold whenever every source sends a quad on
every cycle and the older slot is released before the first quad of a third
tile needs it. The replay reads one quad a cycle through the single staging
read port, and a slot is released only after its sixteenth subblock has been
read.

These orders were measured on every lane at once with incompressible noise and
every ready high:

.. list-table::
   :header-rows: 1

   * - Order on each lane
     - Pixels per clock
   * - tiles one after another, each in subblock order
     - 32.000
   * - pairs of tiles interleaved by subblock
     - 32.000
   * - tiles one after another, each in a random quad order
     - 32.000
   * - tiles one after another, three quads of every subblock first, then the
       fourth quads in reverse subblock order
     - 32.000
   * - pairs of tiles interleaved quad by quad, each in subblock order
     - 30.567
   * - pairs of tiles interleaved quad by quad at random, each in a random
       quad order
     - 17.562 and 17.833 (two seeds)

The first two rows are the top bench's ``workload`` and ``orders`` runs, which
fail below 32. The other four were measured with the ``workload`` run changed
to that order, and the bench does not keep them as runs.

Tiles sent one after another hold the full rate in every order tried. A
tile's slot is needed again only by the tile after next, so its replay of 64
cycles can run while the next tile arrives in the other slot, even when its
first subblock completes with its last quad. Two tiles interleaved quad by
quad arrive together and share that time. In subblock order both tiles complete their last subblocks
together, the read port needs 8 cycles for those two subblocks, and the next
pair's first quads wait for the slots (6 cycles a pair in the measurement). In
a random order most subblocks of both tiles complete late, so the replay of a
pair overlaps little with its arrival.

The requirements allow both losing orders, and their rate of 32 pixels per
clock applies to them, so both miss that rate, and the miss is open. No data
is lost. The design keeps the release rule of the contract and frees a
slot only after its sixteenth subblock has been read.

Encoder tile
------------

The tile receives a subblock as four 128-bit beats in consecutive cycles and
accepts one subblock every four cycles. It has these units, one module each,
with their cells in the flow's synthesis with hierarchy kept (run record
tile-synth-1):

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Cells
   * - ``fbc_ycocg``
     - YCoCg-R of four pixels a beat
     - 1,107
   * - ``fbc_planes``
     - the subblock's transformed quads, running minimums, residuals, 34-bit
       keep mask, coded size, raw decision
     - 4,659
   * - ``fbc_sbbuf``
     - ``ENTRIES`` subblock buffer entries (``fbc_sbbuf_entry``) and their
       read multiplexers
     - 17,592 (2,344 an entry)
   * - ``fbc_compact``
     - packs the field words and kept planes into 128-bit beats
     - 8,493
   * - ``fbc_offsets``
     - prefix sum of subblock beats into body offsets, header assembly
     - 2,033
   * - ``fbc_tile_ctrl``
     - entry allocation, credit return, body and header output registers
     - 2,358

``ENTRIES`` is 4, the accepted value nearest the estimate of 23,000 cells in
tile-synth-1.

An entry holds the subblock from its first beat until the compactor's last read
of it. It contains the raw pixels (512 bits, for the raw fallback), the
residual planes (544 bits), the channel minimums and keep masks (68 bits), the
size and the subblock's tile index, slot and number. Each entry has five clock
gates, one for each raw quad and one for the residual planes, minimums and keep
mask. The transformed pixels do not go into the entry. They wait in one 544-bit
register in ``fbc_planes``, four quads behind a clock gate each, until the
residuals are formed, and quad 0 of the next subblock arrives the cycle after.

The tile registers ``rst_n`` once before its units. The output valid, credit,
header and idle flops are reset by either the pin or the registered copy, so no
port shows a transfer while ``rst_n`` is low or while the units behind it are
still in reset. The input valid flop takes the pin alone, so a beat in the first
cycle after the release is taken.

Cycle budget
~~~~~~~~~~~~

Tile cycle 0 is the cycle in which beat 0 sits in the tile's input register, the
cycle after it was at the pin.

.. list-table::
   :header-rows: 1

   * - Tile cycle
     - Step
   * - 0 to 3
     - beats 0 to 3 in the input register, raw quads written to the entry,
       YCoCg-R of each beat
   * - 1 to 4
     - transformed quad held in ``fbc_planes``, running minimums updated
   * - 5
     - residual planes, minimums and keep mask written to the entry, keep mask
       counted in groups of three
   * - 6
     - coded size and raw decision written to the entry
   * - 7 to 10
     - compactor reads Y, Co, Cg and A (a raw subblock, quads 0 to 3), and the
       body offset is taken at the read of Y
   * - 11
     - ``sb_credit`` at the pin
   * - 14
     - last body beat at the pin, with ``body_ready`` high
   * - 15
     - last body beat at the pin when the previous subblock's last beat goes
       first

The interface allows the credit within 12 cycles and the last body beat within
16 cycles of the edge that samples beat 0, which are tile cycles 11 and 15. The
tile bench measures tile cycle 11 for the credit in every run, tile cycle 14 for
the last beat in its ``workload`` run and 15 at worst over all its runs. Both
bounds hold while ``body_ready`` is high and the slot's previous header has been
sent.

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
five field words travel with Y. Each channel is captured with the rank of
every kept plane among the kept planes, gathered to the front into a packed
register of 13 words and then placed in the accumulator at the fill pointer.
The pointer advances by each cycle's word count and is rounded up to a whole
beat at the end of a subblock. The word placement and the pointer update form
the one loop that must close in a cycle at 0.888 ns. A cycle carries at most 13
words, the five field words with up to eight Y planes. Co and Cg bring at most
nine. A whole 8-word beat leaves the front of the accumulator in every cycle in
which there is one.

The accumulator holds 24 words. Consider three subblocks in a row: one of 10
words, one with constant Y and every plane of Co, Cg and A (5, 9, 9 and 8 words
in its four cycles) and one of opaque colour noise (13, 9, 9 and 0 words). With
words packed across subblocks, 9 words are still held when the third subblock
starts. Its first three cycles add 31 words and only 16 leave in that time, so
the accumulator reaches 9 + 31 - 16 = 24 words.

With beat alignment the earlier subblock's last beat leaves in the first cycle
of the next one, which delays that subblock's output by at most one beat. A
subblock has at most 31 words in its first three cycles, so the fill pointer
reaches at most 31 - 8 = 23 words, and the same sequence reaches exactly 23.
The accumulator is built and timed for 24 words all the same, and the sequence
is the tile bench's ``case5`` run.

Two descriptors (tile index, offset, size, last-subblock flag) follow the
subblocks from the read of Y to their last beat. A third subblock waits at its
read of Y, which does not happen at full rate with ``body_ready`` high.

Body output
~~~~~~~~~~~

The compactor's beats go to the body output register and its one-beat skid
entry in ``fbc_tile_ctrl``. ``body_ready`` loads only these two registers. The
compactor advances on registered state alone (the output register empty or the
skid entry free), so the path from the ``body_ready`` pin is as short as that of
a registered input.

Tile contexts and headers
~~~~~~~~~~~~~~~~~~~~~~~~~

Each slot context in ``fbc_offsets`` holds the running body offset and the
sizes of subblocks 0 to 14. Subblock 0 restarts the offset at zero. When
subblock 15 starts compaction, the header (sixteen sizes, body length and tile
index) is written into the finished-header register of the same slot, so the
running context is free for the slot's next tile. Two headers of one tile can
finish four cycles apart, one from each slot. A tile's completion stalls only
when that slot's finished-header register is still full. Its subblock 15 then
waits at the read of Y, and with it the credit for that entry.

``hdr_req`` is high while a finished header is waiting and is not being sent. A
grant at the ``hdr_gnt`` pin is registered, and the first of the four 32-bit
beats is at the ``hdr_*`` pins in the second cycle after the grant cycle. A
grant that arrives while a header is being sent is dropped. When both
finished-header registers are full, the one that finished first is sent first,
so a tile drawn twice in succession on one lane leaves the newer header in
the cache.

The tile's ``idle`` is registered. It is high when no beat is at the
``sb_valid`` pin or in the input register, no entry is busy, the compactor and
the body output are empty and no finished header is waiting.

Header path and cache
---------------------

Each tile sends its finished headers over a 32-bit serial path of four beats.
The path is registered once in every spine segment between the tile's column
and the east block (``fbc_spine_stage``), in both directions, because the path
from column 0 runs about 520 um. Lanes 0 and 1 pass four stages, lanes 2 and 3
three, lanes 4 and 5 two and lanes 6 and 7 one.

One arbiter (``fbc_hdr_arb``) grants one tile at a time, so a single
deserializer serves all eight tiles. After each grant the arbiter commits to the
next requesting lane in round-robin order and waits until that lane's beats can
arrive without meeting the beats of the last grant, with one spare cycle between
them. It never skips to a lane whose beats could arrive sooner, because the
lanes near the east block would then starve the far ones. A lane is not
granted again until its fourth beat has arrived. The arbiter grants only while
the header queue has a free place for every header that it has granted and
not yet received.

The header queue holds three headers. A header owns its place from the grant
until the engine takes it, which is up to 18 cycles for the far columns, and a
queue of two did not carry the eight headers that the tiles finish in 64 cycles
at full rate. At that rate the serial path is busy for 32 of every 64 cycles.

The cache is direct mapped, with 64 sets of one 64-byte line in an
``fbc_sram_256x128`` data SRAM and an ``fbc_sram_64x21`` tag SRAM. The tag word
holds a valid bit, the presence mask of the line's four headers and a 16-bit
tag, which uses all 21 bits. Set, tag and line are taken from the tile index as
given in the interface, section "Header cache".

The engine runs one operation at a time. It reads the tag word, compares it in
the next cycle and in the third cycle writes the tag word back and the header
into the data SRAM. A line that the header completes, a line that it evicts and
a line that a flush reaches are then read out one place a cycle, into a beat
stage and an output queue of three beats on ``hdr_*``. The header that completes
a line goes into its beat directly, and the header that evicts a line is written
into the data SRAM only after the old line has been read out. A read is issued
only while the queue and the beat in flight leave a place free, so
``hdr_ready`` reaches no SRAM pin. Because the next tag word is read only after
the previous operation has written its own and finished its write-back, a
header never decides from a stale tag word and never overwrites a place that is
still to be read.

A flush walks the 64 sets through the same engine. It starts once no header is
granted, queued or half received, and the arbiter grants no header until the
flush is done, so the tiles hold their finished headers meanwhile.
``CONTROL.flush`` reads 1 until the output queue is empty.

The tag SRAM has no reset. After a core reset the engine writes all 64 tag
words invalid, one a cycle, and the arbiter grants no header until the sweep is
done. The arbiter also grants nothing while the clamps are closed, and the
deserializer drops a partly received header then, because its tile has lost it.

Register port and its crossing
------------------------------

The register port is a four-phase handshake on ``reg_clk``, and the registers
are held in the core domain (``fbc_regs``). ``fbc_reg_cdc`` registers
``reg_req`` on ``reg_clk``. When it sees a request and the acknowledge of the
last access has dropped, it loads ``reg_we``, ``reg_addr`` and ``reg_wdata``
into holding registers and raises its crossing request, which reaches the core
through an ``fbc_sync2``. The core performs the access once and holds the read
data. Its acknowledge returns through an ``fbc_sync2`` on ``reg_clk``, and
``reg_ack`` and ``reg_rdata`` leave from ``reg_clk`` registers. Each held value
is sampled only after the synchronized request or acknowledge that follows it,
and these paths are bounded by a maximum delay of one core period.

The holding registers on both sides have no reset: a register-domain reset
cannot change an access that the core is performing, and a core reset cannot
clear read data that the core read before it while its acknowledge is still
crossing. The core side's request synchronizer and acknowledge have no reset
either, and follow the handshake through a core reset. The reset only holds
back a new access until it ends. An access that the core performed before the
reset therefore keeps its acknowledge and is not performed again, and the held
read data changes only when the acknowledge of the last access has dropped.
The register side's acknowledge synchronizer resets to one, so after a
register-domain reset alone the port waits for a stale acknowledge to drop
before it starts a new access.

``pwr_sleep_req`` and ``pwr_good`` pass into the core domain through
``fbc_sync2``. ``pwr_sleep_ack`` and ``pwr_off_req`` follow the sequencer
through two-flop synchronizers on ``reg_clk`` (``fbc_sync2_noreset``) that no
reset reaches, so a register-domain reset never moves the rail. ``test_mode``
forces ``pwr_off_req`` low after its synchronizer, so scan shift cannot cycle
the rail.

Power sequencer
---------------

The sequencer ``fbc_pwr_seq`` runs on ``core_clk`` and follows the wake-up
controller of "A Low-Cost Audio Computer for Information Dissemination Among
Illiterate People Groups", section II.G. Power returns first, a programmed
settle time passes, and the units then restart one at a time so that their
current steps do not coincide. It drives one clamp enable for each lane, the
eight tile clock gates and the eight tile resets. Each tile reset is registered
again in its lane's spine segment before it reaches the tile. Each clock
enable is registered again beside its tile's clock gate, because that gate
is clocked a tile insertion delay ahead of the other flops. A tile's clock
therefore starts and stops one cycle after the sequencer's state, as its
reset does.

.. list-table::
   :header-rows: 1

   * - State
     - Clamps
     - Tiles
     - ``pwr_off_req``
     - Leaves when
   * - ``RESTART``
     - closed
     - clocks stopped, in reset
     - 0
     - ``pwr_good`` has been high for ``SETTLE`` cycles (to ``TILE_HOLD`` for
       tile 0)
   * - ``TILE_HOLD``
     - closed
     - tile t clocked with its reset held, tiles below t running
     - 0
     - ``RESET_HOLD`` cycles have passed, and tile t's reset is released (to
       ``TILE_STAGGER``)
   * - ``TILE_STAGGER``
     - closed
     - tiles up to t running
     - 0
     - ``STAGGER`` cycles have passed (to ``TILE_HOLD`` for tile t + 1, or
       to ``OPEN`` after tile 7)
   * - ``OPEN``
     - open
     - running
     - 0
     - ``pwr_sleep_req`` is high (to ``DRAIN``)
   * - ``DRAIN``
     - open
     - running
     - 0
     - every lane and the header cache look empty (to ``CLOSE``), or
       ``pwr_sleep_req`` is low (to ``OPEN``)
   * - ``CLOSE``
     - open
     - running
     - 0
     - after four cycles with the lanes closed, either still empty with
       ``pwr_sleep_req`` high (to ``CLOCKS_OFF``, clamps closed) or not (lanes
       reopened, to ``DRAIN`` or ``OPEN``)
   * - ``CLOCKS_OFF``
     - closed
     - clocks stopped
     - 0
     - after one cycle (to ``RESETS_ON``)
   * - ``RESETS_ON``
     - closed
     - clocks stopped, in reset
     - 0
     - after one cycle (to ``POWER_OFF``)
   * - ``POWER_OFF``
     - closed
     - clocks stopped, in reset
     - 1
     - ``pwr_good`` is seen low (to ``ASLEEP``)
   * - ``ASLEEP``
     - closed
     - clocks stopped, in reset
     - 1
     - ``pwr_sleep_req`` is low (to ``WAKE_WAIT``)
   * - ``WAKE_WAIT``
     - closed
     - clocks stopped, in reset
     - 0
     - ``pwr_good`` has been high for ``SETTLE`` cycles (to ``TILE_HOLD`` for
       tile 0)

The clamps open, every lane's credits are loaded, the lanes open and the
acknowledge drops together, on the step from ``TILE_STAGGER`` to ``OPEN``. The
acknowledge rises on the step into ``ASLEEP``, which needs ``pwr_off_req``
already high and ``pwr_good`` low. ``pwr_sleep_ack`` and ``pwr_off_req`` follow
the sequencer two ``reg_clk`` edges later. ``STATUS.awake`` is set in
``OPEN``, ``DRAIN`` and ``CLOSE``, and ``STATUS.asleep`` in ``ASLEEP`` and
``WAKE_WAIT``.

Drain
~~~~~

In ``DRAIN`` the lanes go on accepting quads under the normal slot rules,
because refusing a second tile while one is open would deadlock a source that
interleaves two tiles. The drain is one condition over all lanes. Each lane
registers an empty flag every cycle, set when no quad is offered at its port
(``quadL_valid`` low), its port slice and both slots are empty, no staging read
or subblock beat is in flight, every credit is back, its body slice is empty,
its tile reported ``idle`` and its spine stages carry no header. The
sequencer registers the eight flags again beside itself before it combines
them, because a lane's flag comes from up to 450 um away and leaves no time
for the combining gates and the state logic in the same cycle. When every
lane's copy is set and the header cache has no header granted, queued, half
received or being inserted, the sequencer drops ready on every lane at once.
The header cache lies beside the sequencer, so its flag is used as it is.
That flag is two cycles newer than the lanes' flags, which is safe because a
header still in a lane or its spine stages keeps that lane's flag clear.

Each lane's state reaches the sequencer two cycles late and ``quadL_ready``
comes from a flop, so a quad can still be taken unseen in the four cycles
before every ready is low. The sequencer therefore judges the flags again in
the fourth cycle of ``CLOSE``, when they show the first cycle in which every
ready is low. A quad taken in between cancels the drain, and the lanes open
again after a dip of four cycles in ``quadL_ready``. A quad first offered in
that cycle is not seen, because the empty flags use the registered quad
valid, and it waits for the wake.
Otherwise the clamps close, then the tile clocks stop, then the tile resets are
asserted and ``pwr_off_req`` rises, one step a cycle.

Wake and faults
~~~~~~~~~~~~~~~

Once the clamps have closed, the sleep runs to its end. ``pwr_off_req`` stays
high until ``pwr_good`` has been seen low, even if ``pwr_sleep_req`` falls
first. ``pwr_sleep_ack`` then rises as usual, and with the request already low
the sequencer drops ``pwr_off_req`` in the next cycle and waits for the rail in
``WAKE_WAIT``. Because ``ASLEEP`` is reached only after ``pwr_good`` was seen
low, the settle count in ``WAKE_WAIT`` always follows a fall of the rail, and a
level that never fell is not trusted. A fall of ``pwr_good`` during the settle
count starts it again.

The wake time-out counts the cycles in ``WAKE_WAIT`` in which ``pwr_good`` is
low, in units of 16 cycles. When the count reaches ``WAKE_TIMEOUT`` it sets
``STATUS.wake_timeout`` once, and the wait goes on. The time-out runs only in
``WAKE_WAIT``, not in ``RESTART``.

A fall of ``pwr_good`` while the tiles have power (``TILE_HOLD``,
``TILE_STAGGER``, ``OPEN``, ``DRAIN`` or ``CLOSE``) is a rail fault. In one
cycle the clamps close, the lanes close, the tile clocks stop and the tile
resets are asserted, and ``STATUS.rail_fault`` is set. The sequencer goes to
``RESTART`` and restarts the tiles as after a core reset. Note that a fall
during the tile restart counts as a fault too.

Treat ``pwr_sleep_req`` as a four-phase request. Hold it high until
``pwr_sleep_ack`` rises, and keep it low until ``pwr_sleep_ack`` falls. A
request that falls in ``DRAIN`` or ``CLOSE`` cancels the sleep. A request that
is already high when the sequencer leaves a core reset is served once the tiles
are awake.

Resets
------

Each reset port passes through ``fbc_rst_sync``, two flops on its own clock, and
the logic uses the synchronized reset synchronously. The kit's scan flops have
no asynchronous reset, so the synchronized reset is asserted at the second
clock edge after the port falls and released at the second edge after the port
rises, while the clock runs. Hold a reset for at least four cycles of its
clock. At power-up, hold both resets low and release ``rst_core_n`` no earlier
than ``rst_reg_n``. The core side of the register crossing has no reset, so it
is defined only once the register-domain reset has cleared the request and two
core clock edges have carried that through the request synchronizer. A core
reset that ends before then can perform whatever access the register side's
holding registers happen to contain, a write to any register included. What
each reset does alone is given in the interface, section "Resets". Inside the
block this means the following.

A core reset alone empties the lanes, the slots and the header cache and sets
the registers to their reset values. The sequencer goes to ``RESTART`` with
every clamp closed, the tile clocks stopped, the tile resets asserted and
``pwr_off_req`` low. A ``pwr_good`` that is already high counts from the first
cycle, so a rail that never went down is accepted after ``SETTLE`` cycles
without an edge. If ``pwr_good`` falls, the sequencer stays clamped and starts
the count again. The tiles see their reset when their clocks run again in
``TILE_HOLD``. The header cache sweeps its tag words invalid, so headers held
in it are dropped. The core side of the register crossing is not reset. A
request that reaches it during the reset is performed once the reset ends, on
the reset values.

A register-domain reset alone resets the ``reg_clk`` side of the register
handshake. It leaves the registers, the sequencer and the ``pwr_*`` output
synchronizers alone, so ``pwr_sleep_ack`` and ``pwr_off_req`` keep following the
sequencer.

No port accepts a transfer while the logic behind it is in reset.
``quadL_ready`` stays low until the lanes open, and ``bodyL_valid`` and
``hdr_valid`` are low. ``reg_ack`` stays low while ``rst_reg_n`` holds the
register side in reset. During a core reset no access is performed, and an
access that the core performed before it is acknowledged as usual. A write
acknowledged within four ``reg_clk`` cycles after ``rst_core_n`` falls may have
been undone by the reset. The first transfer after a reset ends is taken
normally, so a register request raised in the first ``reg_clk`` cycle after
``rst_reg_n`` is released is performed.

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
     - clock at speed, ``scan_en`` low
   * - ``sleep``
     - tiles off, every clamp gate's pass input held low by case analysis,
       clocks as in ``func``
     - restart window, ``rst_n`` held low by case analysis, clock at speed
   * - ``shift``
     - ``scan_en`` and ``test_mode`` high, both clocks at 10 ns
     - ``scan_en`` high, clock at 10 ns

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Every flop is a scan flop. The flow maps each flop to the kit's ``SDFH`` scan
flop, which has only an inverted output (``QN``). Each chain passes from ``QN``
to the next flop's scan input, so a bit is inverted at every flop it passes,
and it arrives at ``scan_out`` inverted when the chain has an odd number of
flops.

Each tile has two chains of its own. The flow cuts the placed tile into two
vertical strips with equal flop counts and walks each strip up and back down,
so both ends of a chain lie near the tile's pin edge. The current tile netlist
has 3,664 flops in each chain. The top has four chains on ``core_clk`` and one
on ``reg_clk``, so no chain crosses the power boundary or a clock domain. In
top-place-1 they hold 2,539, 2,539, 2,539 and 2,537 flops on ``core_clk`` and
71 on ``reg_clk``. Tile scan inputs come straight from top ports, and tile scan
outputs pass through their clamps and then an AND gate with ``test_mode``, so
the top's tile chain outputs stay low in functional use. In ``shift`` the clamps
and those gates are held open by ``test_mode``. The port order of the 21 chains is in the interface, section
"Top ports".

Clock gates are ``fbc_icg`` instances. In the tile, five gate each subblock
buffer entry and four gate the transformed quads in ``fbc_planes``, with
``scan_en`` as test enable. In the top, one gates each tile's clock for the
sequencer and is placed beside that tile's clock pin, and others load the port
slices, the issue registers, the spine stages, the header queue and the output
queue. Their test enable is ``scan_en`` or ``test_mode``.

A clock gate is clocked ahead of its flops by its own subtree, so no port
signal drives a gate's enable or a data select. The quad port's input
register is gated by the registered ``quadL_ready`` alone, and the registers
behind it by the input register's state. The body slices and the header
queue are rings whose entries are gated by their write pointer and the valid
from inside, and ``bodyL_ready`` and ``hdr_ready`` move only the count and the
read pointer. While a ring is empty, its output shows the last entry sent,
so that no output turns unknown in a four-state simulation.

Clock tree
~~~~~~~~~~

The top's core clock is built in three parts. The tree builder makes the
register tree, with clusters of at most 12 sinks within 40 um, and every leaf
whose clock pins see more than 40 ps of slew at SS, with its wires taken as
M3 where leaf nets route, or whose sinks spread over more than 50 um, is cut
into groups driven by copies of its buffer. The eight tile clock gates hang
on a trunk of their own, seven BUFx16f buffers that halve the gates along
the spine, so that the north and south tile of each column share the last
buffer. Each tile clock gate is an ICGx5, since the smallest gate drove the
tile's 8 fF clock pin with a 130 ps edge. The balancing step then takes out
the builder's delay buffers, feeds each group that arrives too late from an
earlier net within 250 um (through a repeater beyond 60 um, with the wire
counted), and delays the early groups with BUFx2 buffers as high in the tree
as every sink below allows. The groups are aimed at their 90th percentile,
or at the latest tile where that is later. A tile counts at its pin's
arrival plus its own insertion delay plus 45 ps, because on top-route-10 the
register tree routed 39.4 ps faster than its placement estimate while the
trunk routed as estimated. Each SRAM is clocked 60 ps ahead of its flops for
the hold time of its write inputs. After the stage the tree's cells are
fixed in place.

.. list-table::
   :header-rows: 1

   * - Figure (top-route-11, SS, placement estimates)
     - Value
   * - tile clock pins
     - 401.8 to 403.3 ps
   * - tile flops (pin plus the tile's 298.0 ps insertion delay)
     - 699.8 to 701.3 ps
   * - mean arrival at the top's core-clock flops
     - 736.6 ps
   * - balancing groups
     - 1,230, from 715.8 to 758.0 ps
   * - buffers added: leaf cuts, trunk, repeaters, balancing
     - 35, 7, 0, 1,129
   * - clock cells fixed after the stage
     - 2,779

The balancing measures SS alone. Branches fed over long wires lag the
BUFx2-balanced ones at FF, where cell delay shrinks and wire delay does not,
which is the cause of the last hold misses at lane 7's quad inputs (record
top-route-6).

The ECO stage on the routed and extracted top corrects the tree where the
routes part from the estimates, before it repairs the data paths:

* every leaf whose register clock pins see more than 55 ps of slew at SS
  is split, the far half of its sinks going to a copy of its buffer fed
  from the same net, and those clock nets alone are routed again;
* the port registers' clock is brought within 30 ps after their mean at
  SS by threshold flavour swaps of the tree's cells, each late register
  taking the cell nearest the root whose port registers below all lie
  more than 10 ps after the mean, and never a cell above a tile or an
  SRAM; the flavours share one layout, so no wire changes;
* the port budgets are read again, since their reference register moved,
  and delay cells on setup-failing paths that hold no longer needs are
  taken off;
* a setup miss that sizing leaves may take a faster flavour on its launch
  register's clock path, where hold from and setup into every register
  below, and the port registers' spread, stay within their limits.

Its hold repair spreads each new delay cell between its driver and its
loads, as the routing stage does. Only the nets that the stage changed are
routed again, every other wire held; a cell whose master, orientation and
track offsets match no routed cell's is moved to the nearest free sites
(within three rows and eight sites) where one does, so that every cell
copies its pin access and the router never computes its own. Where the
routed changes of this pass miss setup or hold at zero at SS or FF or an
electrical limit, or leave a port register more than 40 ps after their
mean at SS, the stage runs a second time on its own routed and
extracted result, and the final stage reads the second pass's database.

Power domains and supply
------------------------

The tiles share ``VDD_SW``, which the SoC switches off between frames. The top
(lanes, staging SRAMs, header cache, registers, sequencer, clamps and tile clock
gates) is on ``VDD``. ``VSS`` is common and joined in metal. The UPF for each
level (``fbc_top`` and ``fbc_tile``) states the two domains, their power states
and the isolation by the top's clamps. The clamps (``fbc_clamp``) are one kit
AND gate on each of a tile's 206 outputs, in the always-on domain, and they
force every tile output, scan outputs included, to zero, which is the idle
value of every valid and request. Each lane has its own clamp-enable flop. No
level shifters are needed, and the switch is outside the block. Tiles keep no
state through sleep and are reset on wake.

Bumps lie on a 50 um array of three rows and 13 columns, 39 in all (10 ``VDD``,
8 ``VDD_SW`` and 21 ``VSS``). The middle row lies on the spine's centre line.
The columns are centred on the die, as many as fit with the 16 um pad inside
it, so each tile spans three columns and the last column lies over the east
block. Over a tile the bumps carry ``VDD_SW`` and ``VSS``, and elsewhere
``VDD`` and ``VSS``:

.. list-table::
   :header-rows: 1

   * - Bumps
     - Net
   * - over a tile, in the column nearest its centre
     - ``VDD_SW``
   * - over a tile, in its two other columns
     - ``VSS``
   * - spine row, in each tile's ``VDD_SW`` column and in the east column
     - ``VSS``
   * - spine row, other columns
     - ``VDD``
   * - east column, in the tile rows
     - ``VDD``

Every column therefore has a ground bump, each staging SRAM pair lies within
27 um of a ``VDD`` bump, and the header SRAMs lie under the east column. The
bump map is ``flow/top/bumps.csv``. IR analysis is fed at every bump, along
each M9 strap of its net under the pad.

The top's grid has M1 and M2 rails in the spine and east block, M5 straps every
2.7 um (every 5.4 um over the east block, whose edge pins use the M5 tracks
between them), M6 straps every 5.4 um, M7 straps every twelfth of a tile
column, and M8 straps in pairs every 5.4 um, with the switched rail over the
tiles and ``VDD`` over the spine and east block. The dense M5 gives each
staging SRAM's M4 pins three straps of each net, and no cell row runs more than
2.7 um past a SRAM's halo to a strap. M9 carries all three nets over the full
height in groups of 1.6 um straps 1.177 um apart, which repeat six times a bump
pitch (8.333 um) and are set against the bump columns, so that every pad lands
on two straps of its own net.

The static drop limit is 3% at 1.25 times peak-load power. Static drop scales
with current, so this is 3% / 1.25 = 2.4% at peak-load power. Drops at the two
levels add, and the 2.4% is shared as 0.6% inside the tile and 1.8% in the top.
The power workload is the peak load, incompressible noise on all eight lanes
with every ready high.

The sign-off ``ir`` check ran on run top-route-7, routed with this grid and
bump map (it had given 1.29, 1.71 and 1.74% on the routed cells and wires of
top-route-5 with the grid replayed, run top-ir-1). The tile's figures are
those of run tile-route-10, whose ``VDD`` is the top's ``VDD_SW``. Both rest
on the SRAM estimates below, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Rail
     - Top (limit 1.8%)
     - Worst point
     - Tile
     - Sum (limit 2.4%)
   * - ``VDD``
     - 1.30%
     - lane 2's staging SRAM
     - none
     - 1.30%
   * - ``VDD_SW``
     - 1.71%
     - tile of lane 1
     - 0.34%
     - 2.05%
   * - ``VSS``
     - 1.74%
     - tile of lane 2
     - 0.26%
     - 2.00%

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

The die is 618.084 x 192.780 um (top-place-1). A horizontal spine of 50.76 um
runs across it, and four columns of two tiles straddle the spine, a row of four
north of it and a row of four south. North tiles are placed R0 with their pins
on the south edge, and south tiles MX with their pins on the north edge, so
both keep the same pin order along x. The columns repeat every 148.608 um, so
the plain channels between the tiles of a row are 10.908 um, with hard placement
blockages over the tile rows. An east block of 32.83 um, full height, holds the
header cache, the registers, the sequencer and the north-edge ports.

The floorplan script derives these figures from the tile's outline. The column
pitch is the tile width plus at least 10 um, rounded up to the 1.728 um grid
that the placement sites and the M3, M5 and M7 tracks share. The height is two
tile rows, the spine and a 2.16 um band at each edge.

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
64 nm pitch, so they take about 42 um of M7 tracks across the tile's 137.70 um.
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
     - spine, each lane's pair back to back (R0 and MY) in its column's
       segment
   * - ``fakeram_256x128``
     - 16.72 x 84
     - 1
     - east block, against the east edge, R0
   * - ``fakeram7_64x21``
     - 5.51 x 11.2
     - 1
     - east block, above the data SRAM, R0

The macros have every pin on the left edge on M4, so each is oriented to face
its logic.

Tile outline
~~~~~~~~~~~~

The tile is 2:1 at 56% utilization and pins out on the long edge that faces the
spine. The floorplan script sums the cell area of the synthesized tile, with
every flop counted as its scan flop, divides it by 0.56 for the core and solves
for a 2:1 outline around a 1.08 um margin, in whole rows (0.27 um) and whole
54 nm sites.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Measured by
   * - tile outline
     - 137.70 x 68.85 um
     - tile-place-1
   * - placed utilization
     - 56.3%
     - tile-place-1

The tile has 373 signal pins with the widths of the interface (160 for the
subblock stream, 169 for the body stream, 35 for the header path and nine
others). On the 137.70 um edge that is one pin in about eight M5 tracks, and
the pins use M5 and M3.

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

About 4,400 port registers are spread over the 618 um width of the die: an
input register behind each quad pin (1,264), the two entries of each body
output bit (2,672) and the three entries of each header output bit (462),
whose select is a flop too. Their output paths need strong flops or a buffer
after them to meet 0.418 ns, and sign-off checks the clock skew at these
registers.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Requirements' estimate
     - Synthesized
     - Planned size for sign-off
   * - ``fbc_tile``
     - 23,000
     - 31,205 flat, 36,563 counted per unit (tile-synth-1)
     - 46,000
   * - ``fbc_top``
     - 17,000
     - 46,456 counted per unit, tile as a black box (top-place-5)
     - 34,000

Sign-off accepts a synthesized netlist of up to 1.5 times the planned size, so
69,000 cells for the tile and 51,000 for the top. With eight tiles the block
places about 284,000 cells (30,327 a tile in tile-place-1 and 40,887 in
top-place-1) and 18 SRAMs.

Both levels are above the requirements' estimates. In the tile, tile-synth-1
gives the reasons. The compactor (8,493 cells against a planned 4,000) and the
buffer's read multiplexers take most of the difference, each registered module
output costs an inverter when hierarchy is kept, and the flat adders trade
cells for depth. The top's own units come to these counts in the flow's
synthesis:

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Cells each
   * - ``fbc_lane`` (quad and body port slices, staging control, replay,
       credit counter)
     - 8
     - 4,101, of which 1,328 in ``fbc_quad_port`` and 942 in ``fbc_skid``
   * - ``fbc_clamp``
     - 8
     - 208
   * - ``fbc_spine_stage``
     - 20
     - 74
   * - ``fbc_hdr_cache`` (arbiter, deserializer, header queue, engine,
       write-back and output queue)
     - 1
     - 3,831
   * - ``fbc_regs``
     - 1
     - 740
   * - ``fbc_reg_cdc``
     - 1
     - 565
   * - ``fbc_pwr_seq``
     - 1
     - 514

The port registers are the largest difference from the plan. Every stream
that crosses a registered boundary needs room for the beats in flight, so each
lane holds three registers of 158 bits on its quad port (input register,
output register and skid entry) and two entries of 167 bits on its body port.
Each flop of the kit comes with an inverter, since it has only an inverted
output. The top comes to 41,815 cells in synthesis. The design is neither
padded nor cut to meet an estimate.

Model checking
--------------

The lane protocol and the header-cache pipeline are model-checked in Murphi.
``make model`` runs ``model/run_murphi.sh``, which generates and compiles each
verifier with rumur and runs every model against a limit of 300 s. Each model
runs at two sizes:

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Time
   * - lane
     - 3 tile indices, 2 subblocks of 1 quad, ``ENTRIES`` 2
     - 2,564,101
     - 59 s
   * - lane
     - 2 tile indices, 2 subblocks of 2 quads, ``ENTRIES`` 2
     - 7,203,215
     - 169 s
   * - header cache
     - 1 set, 2 tags, 4-place lines
     - 1,157,357
     - 66 s
   * - header cache
     - 2 sets, 2 tags, 2-place lines
     - 949,012
     - 46 s

All four find no error.

Lane model
~~~~~~~~~~

The lane model (``model/murphi/lane.m``) is a message model of one lane and its
tile. A source opens at most two tiles and sends their quads in any order, and
it may draw a tile again. A pass number travels with each quad, so two drawings
of one tile can be told apart. The lane stages quads under the slot rules,
replays subblocks under the credit count and releases slots, the tile encodes
subblocks in its two contexts, and an arbiter takes finished headers. The SoC
can request sleep, and the lane drains. A state that a rule does not expect is
an error. The model checks:

* ownership: a quad is written only into the slot that owns its pass and never
  over a quad not yet replayed, no two open slots match one quad, and at most
  one slot of a tile is still filling,
* data: every replayed quad was staged once, from the slot's own pass,
* order: subblocks reach each context in order, the bodies of one tile index
  are never interleaved between passes, and headers of one tile leave in pass
  order,
* credits: credits and busy entries always add up to ``ENTRIES``,
* no deadlock, and from every state the lane can always drain and sleep with
  nothing left staged or incomplete.

Header-cache model
~~~~~~~~~~~~~~~~~~

The header-cache model (``model/murphi/hdr_cache.m``) is a cycle model of a
three-stage engine (tag read, decision, write) with the tag and data tables,
the write-back unit and the ``hdr_*`` output register. One rule is one cycle,
with a header, ``hdr_ready`` and a flush write as inputs. A contract-level cache
takes each header in the order that it enters the engine and queues the
write-backs that the interface requires, and every beat taken on ``hdr_*`` is
compared with them. The model checks the line, place, strobe and header of
every beat, that nothing is written over a place not yet written back, that a
flush leaves the cache empty, that the tag table matches the contract whenever
the cache is quiet, and that the cache can always return to empty.

Findings
~~~~~~~~

What the models found, and what their writer had to decide, became rules of
the design. All but the fourth come from a counterexample of a variant of a
model:

* Replay must switch slots. A replay that serves only the older slot deadlocks
  on the order of review finding DR-1.
* A tile sends its two finished headers in the order that they finished.
  Otherwise the newer header of a tile drawn twice can leave first, and the
  older one is left in the cache.
* The presence map of a slot stays set until the slot is released. Clearing
  quads as they are replayed lets a quad of the tile's next drawing join the
  old slot.
* The order between a tile's header and its last body beats is free. The
  model lets the arbiter take a header at any time after its tile completes,
  and the interface says so.
* In a pipelined engine, the decision must see the tag word that the write
  stage writes in the same cycle. Without that bypass a line stays in the
  cache after a flush, or a write-back reads a place that holds no header.
* The decision must wait while the single write-back unit still reads the line
  of its set. Otherwise a header is written over a place not yet written back.

The cache engine as built runs one operation, write-back included, before it
reads the next tag word, so neither of the last two hazards can arise in it.
The lane model's counterexamples are directed cases in the top bench's
``orders`` run, and the cache model's in its ``hdrcoll`` run.

Left out
~~~~~~~~

The models leave out the following, to keep each run under the limit or
because the case is outside the protocol:

* duplicate quads, whose outcome the interface leaves open,
* a sleep request that is cancelled before the acknowledge,
* order across lanes, since each lane is modelled alone,
* the lane's port registers and staging read pipeline,
* body back-pressure, folded into the one step in which the tile encodes a
  subblock, sends its body and returns its credit.

The next sizes up did not finish in ten minutes on one thread. The lane model
with 3 tile indices and 2-quad subblocks explored all 47,131,696 states in
542 s without an error, but its liveness proof was still running. The
header-cache model with 2 sets of 4-place lines had explored 39.8 million
states, with 8.7 million still queued and no error.

Surviving mutants
-----------------

The sign-off draw runs 30 mutants of each level against its testbench. Five
survive, and each was argued equivalent at the ports: the mutated RTL and
the real one give the same outputs for every input sequence that the
interface allows. Each mutation was also applied by hand to a copy of the RTL,
and every bench run still passed, as the argument predicts. The draw runs on
a flattened netlist, so a bench check on an internal signal cannot be built
for it.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Why the ports cannot tell it apart
   * - tile
     - clock gate of quad 2 in the plane buffer fed the inverted clock
     - Quad 2's held value is taken half a cycle early. It is read only in
       the cycle after quad 3, and beats 0 to 3 arrive in four consecutive
       cycles, so beat 2 is never followed directly by a later read of the
       early value.
   * - tile
     - bit 15 of word 16's kept value in the compactor inverted
     - Word 16 takes its kept value only at a fill of 24 or more. Beat
       alignment bounds the fill at 23 (section "Compactor"), which an
       exhaustive search of the legal word counts confirms.
   * - tile
     - bit 8 of word 23's placed value inverted
     - Word 23 is read only through word 15's kept value, which needs a fill
       of 24 or more, as above.
   * - top
     - lane 4's tile clock enable held at 1
     - The clock differs only while the enable is low, and then the clamps
       are closed. Every gated period ends through the tile reset, and every
       unreset flop is written before it is read, so the difference is power
       alone.
   * - top
     - the middle header stage's valid dropped from lane 2's ``header_busy``
     - A tile drives ``hdr_valid`` for four consecutive cycles, so the middle
       of lane 2's three header stages is never busy alone. A shorter
       run needs a reset or a rail fault, after which the sequencer restarts
       every tile for at least 16 cycles before it reads the flag.

RTL freeze
----------

The RTL is frozen at commit ``69e24fb``, which added the quad input registers
and made the body slices and the header output queue rings. The tile's RTL
has not changed since its sign-off run. A later change to the RTL needs a
reason from a run record, a review finding or a failing test, and its commit
names that reason.

The changes since the freeze are these:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - Each lane's empty flag is registered again beside the sequencer, and
       ``CLOSE`` lasts four cycles instead of three. ``quadL_ready`` falls at
       most four cycles after the drain condition holds, one cycle later than
       before, and a cancelled drain holds it low for four cycles.
     - Run record top-route-4: on the global routes of top-cts-13 the
       combined flag ran from lane 1's flag, 450 um away, into the
       sequencer's counter (``u_pwr_seq.count``) and missed setup by 69.5 ps
       at SS.
   * - The top's scan outputs of the tile chains are held low while
       ``test_mode`` is low.
     - Failing test: the four-state power simulation on the routed netlists of
       top-route-5 and top-route-6 found ``scan_out[15:0]`` unknown in
       functional use once the clamps open, because each tile chain ends in a
       flop without reset.
   * - The core's held read data in ``fbc_reg_cdc`` has no reset, like the
       register side's holding registers.
     - Failing test: a read of ``ID`` whose acknowledge was crossing when
       ``rst_core_n`` fell returned 0x00000000, because the core reset
       cleared the held word before the register side sampled it (top
       bench run ``regreset``).
   * - The request synchronizer and the acknowledge on the core side of
       ``fbc_reg_cdc`` have no reset, and a core reset only holds back a new
       access.
     - Failing test: a read of ``SETTLE`` that the core performed as
       ``rst_core_n`` fell was performed again once the reset ended, and the
       held read data changed just before the register side copied it. The
       read returned 256 instead of 300 in 126 of 324 trials (top bench run
       ``regrace``).
