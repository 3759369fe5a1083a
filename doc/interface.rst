Bugleweed-FBC interface
=======================

This document gives what you see at the ports and registers of ``fbc_top`` and
``fbc_tile``, and the encoded format that leaves them. It is written so that you
can build a bench or a decoder from it alone. Sizes come from ``fbc_pkg``.

Top ports
---------

All stream ports are on ``core_clk`` (port ``clk_core``). A transfer takes
place on a rising edge where valid and ready are both high. Valid never
depends on ready, and a payload is held until it is taken. While valid is low,
the payload that goes with it is undefined, and after a reset it stays
unknown in a four-state simulation until the first transfer.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - core clock, 1.125 GHz
   * - ``rst_core_n``
     - in
     - 1
     - core reset, active low, synchronized in the top on both edges
   * - ``clk_reg``
     - in
     - 1
     - register clock, 250 MHz, asynchronous to the core clock
   * - ``rst_reg_n``
     - in
     - 1
     - register-domain reset, active low
   * - ``quadL_valid``, ``quadL_ready``
     - in, out
     - 1, 1
     - quad stream of lane L (0 to 7)
   * - ``quadL_data``
     - in
     - 128
     - four RGBA8 pixels, see `Quads`_
   * - ``quadL_pos``
     - in
     - 30
     - ``{tile_y[11:0], tile_x[11:0], quad_y[2:0], quad_x[2:0]}``
   * - ``bodyL_valid``, ``bodyL_ready``
     - out, in
     - 1, 1
     - body stream of lane L
   * - ``bodyL_data``
     - out
     - 128
     - eight 16-bit body words
   * - ``bodyL_addr``
     - out
     - 30
     - ``{tile_index[23:0], beat[5:0]}``, in 16-byte beats
   * - ``bodyL_strobe``
     - out
     - 8
     - bit w set when word w of the beat is part of the body
   * - ``bodyL_last``
     - out
     - 1
     - last beat of a tile's body
   * - ``hdr_valid``, ``hdr_ready``
     - out, in
     - 1, 1
     - header-line stream
   * - ``hdr_data``
     - out
     - 128
     - one tile header
   * - ``hdr_addr``
     - out
     - 24
     - ``{line[21:0], beat[1:0]}``; the beat is the header's place in the line
   * - ``hdr_strobe``
     - out
     - 1
     - the beat holds a header
   * - ``hdr_last``
     - out
     - 1
     - beat 3 of a line
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 8, 32
     - register request, on ``reg_clk``
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - register acknowledge and read data, on ``reg_clk``
   * - ``pwr_sleep_req``, ``pwr_good``
     - in
     - 1, 1
     - power handshake from the SoC, timed on ``reg_clk``
   * - ``pwr_sleep_ack``, ``pwr_off_req``
     - out
     - 1, 1
     - power handshake to the SoC, timed on ``reg_clk``
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable and test mode, low in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 21, 21
     - chain ``2t + c`` is chain c of tile t, chains 16 to 19 are the top's
       on ``core_clk`` and chain 20 is the top's on ``reg_clk``, chains 0 to
       15 low while ``test_mode`` is low

Quads
-----

A quad is a 2x2 block of RGBA8 pixels. Pixel p (0 top left, 1 top right,
2 bottom left, 3 bottom right) is ``quadL_data[32p+31:32p]``, with R in bits
7:0, G in 15:8, B in 23:16 and A in 31:24. A 16x16 tile holds 8x8 quads. The
tile index is ``{tile_y, tile_x}`` (24 bits).

A tile is divided into sixteen 4x4 subblocks, numbered in raster order.
Subblock ``s = {quad_y[2:1], quad_x[2:1]}`` holds quads
``q = {quad_y[0], quad_x[0]}`` 0 to 3. Within a subblock, pixel
``i = 4r + c`` is in row r and column c, so quad q pixel p is pixel
``i = 8 q[1] + 4 (p >> 1) + 2 q[0] + (p & 1)``.

Each lane has two slots. A quad joins the open slot whose tile index it
matches, unless that slot already holds all 64 of its quads. It otherwise opens
a free slot. While both slots are in use and it matches neither, it waits in
the lane's port registers, and ``quadL_ready`` falls once they hold three
quads. It joins a slot when one is released. A slot is released in the cycle after its
sixteenth subblock is read from staging. You may interleave the quads of two
tiles in any order. You may draw the same tile again at once: its quads open the
other slot, or wait for one.

A duplicate quad, one whose position is already present in its slot, is
accepted and written to staging. The subblock is encoded from either copy, and
which one is not defined. A source that never repeats a quad sees no such case.

Subblocks of a tile are encoded in subblock order, 0 to 15. A lane replays from
its older slot and switches to the other slot at a subblock boundary whenever
the older slot's next subblock is not complete.

Encoding
--------

Each pixel is transformed by the reversible YCoCg-R transform, with A passed
through::

    Co = R - B                 (9 bits, signed)
    t  = B + (Co >>> 1)
    Cg = G - t                 (9 bits, signed)
    Y  = t + (Cg >>> 1)        (8 bits)

Co and Cg are biased by 256 to unsigned 9-bit values. For each of the four
channels (Y, Co, Cg, A, widths 8, 9, 9, 8) the minimum over the subblock's
sixteen pixels is found, and each pixel's residual is its value less that
minimum. Bit plane j of a channel is a 16-bit word whose bit i is bit j of
pixel i's residual. A plane is kept when it is not zero, and the channel's keep
mask has bit j set for each kept plane.

A coded subblock is a run of 16-bit words:

.. list-table::
   :header-rows: 1

   * - Words
     - Content
   * - 0 to 4
     - the 80-bit field ``{12'b0, keep_A[7:0], keep_Cg[8:0], keep_Co[8:0],
       keep_Y[7:0], min_A[7:0], min_Cg[8:0], min_Co[8:0], min_Y[7:0]}``, word
       0 holding bits 15:0
   * - 5 onwards
     - the kept planes of Y, then Co, Cg and A, each channel's in ascending
       plane order

The coded size is 5 words plus one for each kept plane, at most 39. When it is
32 or more, the subblock is sent raw instead: 32 words, word ``8q + w`` being
bits ``16w+15:16w`` of quad q's data as it arrived. A decoder tells the two
apart by the size in the tile header.

Every subblock starts on a new body beat. Word k of a subblock lies in beat
``offset + k / 8``, at word position ``k % 8`` (bits ``16 (k % 8) + 15`` to
``16 (k % 8)``). Unused words of a subblock's last beat have their strobe bit
clear and are zero. A subblock therefore takes one to four beats, and the body
of a tile at most 64 beats (1 KB). The offset of subblock s is the sum of
``ceil(size / 8)`` over subblocks 0 to s - 1.

Body beats of a tile leave in address order on the lane that received it, and
``bodyL_last`` marks the tile's final beat. Beats of two tiles of one lane can
alternate at subblock boundaries, as the slots did.

Tile header
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``6s+5 : 6s``
     - size of subblock s in words (5 to 31 coded, 32 raw, 0 for a subblock
       lost in a rail fault), s = 0 to 15
   * - 102:96
     - body length in beats, 16 to 64, less after a rail fault
   * - 103
     - zero
   * - 127:104
     - tile index

Header cache
------------

The header cache merges tile headers into 64-byte lines of four consecutive
tile indices. Tile index ``x`` goes to line ``x[23:2]``, set ``x[7:2]``, with
tag ``x[23:8]`` and place ``x[1:0]`` in the line. The cache holds 64 sets,
one line each. A line is written back on the ``hdr_*`` stream as four beats in
place order, with ``hdr_strobe`` set on beats that hold a header and zero data
on the others:

* when its fourth header arrives,
* when a header of another tag arrives for its set (the old line goes first),
* on a flush from the register port.

A header whose place in a resident line is already filled overwrites it. Headers
are inserted one at a time, in the order that they are granted by the tile
arbiter. Headers of different lanes go in by round-robin grant, whatever order
they finished in, so a tile index drawn on two lanes can leave either header.
Draw a tile index on one lane, or on another only after ``HEADERS`` has counted
the earlier draw's header. Two headers of one line, or of one set, that finish
in the same cycle in two tiles are both inserted, in either order. A write-back
and a new header for the same line never mix. The header that completed a line is in that
line's write-back, and a later header of the line opens it again. A header that
evicts a line is not in the old line's write-back: it opens its own line once
the old one has been read out.

A flush writes back every valid line and leaves the cache empty. Headers that
arrive during a flush either join a line before it is written back or are held
until the flush is done, and none is lost. ``CONTROL.flush`` reads 1 until the
last line of the flush has been taken on ``hdr_*``. A write of 1 while a flush
runs adds nothing to it. Write 1 again once ``CONTROL.flush`` reads 0 to flush
what came in meanwhile.

A flush does not wait for headers still held in the tiles. To write back a
frame, wait until ``HEADERS`` has counted its headers, then write
``CONTROL.flush``.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. You raise
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable. The block
performs the access and raises ``reg_ack``, with ``reg_rdata`` valid while
``reg_ack`` is high. You then drop ``reg_req``, and the block drops
``reg_ack``. Raise the next request only after ``reg_ack`` is low.

``reg_addr`` is a register index. Registers are held in the core domain. No
writable field lies above bit 15, so a write uses ``reg_wdata[15:0]`` and
ignores the upper half.

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``ID``
     - RO
     - 0x46424331
     - block identifier
   * - 0x01
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``flush``: writing 1 starts a header-cache flush, reads 1 while it
       runs
   * - 0x02
     - ``STATUS``
     - RO, W1C
     - 0
     - bit 0 ``awake`` (RO), bit 1 ``asleep`` (RO), bit 2 ``rail_fault``
       (W1C), bit 3 ``wake_timeout`` (W1C), bits 15:8 ``tiles_awake`` (RO), bit ``8 + t`` set while tile t is out of reset
   * - 0x03
     - ``SETTLE``
     - RW
     - 256
     - bits 15:0, core cycles that ``pwr_good`` must stay high before the first
       tile restarts
   * - 0x04
     - ``RESET_HOLD``
     - RW
     - 16
     - bits 7:0, core cycles that a tile's clock runs with its reset held
       (the hold)
   * - 0x05
     - ``STAGGER``
     - RW
     - 32
     - bits 7:0, core cycles between the restarts of two tiles (the gap). The
       hold and the gap each last one cycle more than the value, so 0 is
       allowed.
   * - 0x06
     - ``WAKE_TIMEOUT``
     - RW
     - 0xFFFF
     - bits 15:0, units of 16 core cycles to wait for ``pwr_good`` on wake
   * - 0x07
     - ``HEADERS``
     - RO
     - 0
     - count of tile headers inserted into the cache, wraps at 2^32
   * - 0x08
     - ``LINES``
     - RO
     - 0
     - count of lines written back, wraps at 2^32. ``LINES`` counts a line
       once its first beat has been taken on ``hdr_*``, and no later than its
       last beat.

Bits outside a register's fields read 0. Other indices read 0 and ignore
writes. A write to ``SETTLE``, ``RESET_HOLD`` or ``STAGGER`` applies at once,
also to a count under way.

Power handshake
---------------

The sequencer follows the wake-up controller of the reference paper
("A Low-Cost Audio Computer for Information Dissemination Among Illiterate
People Groups", section II.G): power returns first, a programmed settle time
passes, and units then restart one at a time so that their current steps do not
coincide.

Sleep. You raise ``pwr_sleep_req``. The lanes go on accepting quads under the
slot rules until every slot is empty, no quad is valid, every credit is back,
every body beat is sent and every header is in the cache, all in the same
cycle and on every lane at once. ``quadL_ready`` then falls on every lane at
once, at most four cycles later. A quad taken before every ``quadL_ready`` is
low cancels the drain, and ``quadL_ready`` then rises again on every lane after
four cycles low. A quad first offered once every ``quadL_ready`` is low waits
for the wake and is taken then. Once
the drain holds, the sequencer clamps the tile outputs, stops the
tile clocks, asserts the tile resets and raises ``pwr_off_req``. It raises
``pwr_sleep_ack`` once it has seen ``pwr_good`` low.

Once raised, ``pwr_off_req`` stays high until ``pwr_good`` has been seen low,
even if ``pwr_sleep_req`` falls first, so that a rail that is already falling
always completes its cycle. ``pwr_sleep_ack`` then rises as usual and the wake
follows at once.

Wake. You drop ``pwr_sleep_req``. The sequencer drops ``pwr_off_req`` and waits
for ``pwr_good`` to rise and stay high for ``SETTLE`` cycles. It then restarts
tile 0 to 7 in turn: the tile's clock runs with reset held for ``RESET_HOLD``
cycles, the reset is released and ``STAGGER`` cycles pass. It then opens the
clamps, loads every lane's credits and drops ``pwr_sleep_ack``, and the lanes
accept quads.

``STATUS.wake_timeout`` is set once ``pwr_good`` has been low for
``WAKE_TIMEOUT`` units of 16 core cycles in all during one wait. A value of 0
sets it in the first cycle of the wait with ``pwr_good`` low, and a value
written below the count already reached sets it in the next cycle of the wait
with ``pwr_good`` low. The sequencer goes on waiting.

A ``pwr_good`` that falls while the tiles are awake closes the clamps within
five core cycles, stops the tile clocks, asserts the tile resets and sets
``STATUS.rail_fault``.
The fall passes a two-flop synchronizer and two registers before it reaches the
clamps, so ``pwr_good`` must fall at least eight core cycles (7.1 ns) before
``VDD_SW`` leaves its operating range. A tile output that becomes unknown
sooner can reach the always-on flops. The sequencer
then restarts the tiles as on a core reset. Work that was in the tiles is lost,
and the bodies and headers of those tiles are incomplete. A tile that goes on
in the same slot after the restart sends a header in which every subblock it
did not receive has size 0, with offsets counted from 0.

``test_mode`` holds ``pwr_off_req`` low.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does
   * - ``rst_core_n`` alone
     - Empties the lanes, staging slots, header cache and tiles, and sets the
       registers to their reset values. The sequencer starts clamped, with the
       tiles in reset and ``pwr_off_req`` low. Once ``pwr_good`` has been high
       for ``SETTLE`` cycles it restarts the tiles and opens the lanes, as on a
       wake. Headers held in the cache are dropped, not written back. From the
       fourth core clock edge after ``rst_core_n`` falls until the lanes are
       opened again, ``quadL_ready``, ``bodyL_valid`` and ``hdr_valid`` are
       low. During it no register access is performed. An access made during
       it is acknowledged after it ends, on the reset values, and an access
       that the core performed before it is acknowledged as usual. A write
       acknowledged within four ``reg_clk`` cycles after ``rst_core_n`` falls
       may have been undone by the reset. ``pwr_sleep_ack`` falls with
       ``pwr_off_req``, so power the rail again. A request still high is
       served as a new sleep once the tiles are awake.
   * - ``rst_reg_n`` alone
     - Resets the register-port handshake. ``reg_ack`` is low from the third
       ``reg_clk`` edge after ``rst_reg_n`` falls until it rises, since the
       reset is synchronized. A write whose request the core domain had
       already seen takes effect, and one that it had not seen is dropped. A
       request still high when ``rst_reg_n`` rises is performed as a new
       access, so a write that the core had already performed is performed
       again. The registers, the sequencer and ``pwr_sleep_ack`` and
       ``pwr_off_req`` keep their values, so the rail never moves.
   * - both
     - as ``rst_core_n``. At power-up, hold both low and release
       ``rst_core_n`` no earlier than ``rst_reg_n``. A core reset that ends
       first can perform an access that the register port never received.

No port accepts a transfer while the logic behind it is in reset.

Encoder tile ports
------------------

``fbc_tile`` is clocked by ``clk``, a gated copy of the core clock, and reset by
``rst_n`` (synchronous, active low), both from the top's sequencer.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - gated core clock and tile reset
   * - ``sb_valid``
     - in
     - 1
     - a subblock beat
   * - ``sb_data``
     - in
     - 128
     - quad ``sb_beat`` of the subblock, as it arrived
   * - ``sb_beat``
     - in
     - 2
     - beat number, 0 to 3, in four consecutive cycles
   * - ``sb_slot``
     - in
     - 1
     - the lane slot, which selects the tile context
   * - ``sb_tile``
     - in
     - 24
     - tile index
   * - ``sb_sub``
     - in
     - 4
     - subblock number
   * - ``sb_credit``
     - out
     - 1
     - one cycle for each subblock buffer entry freed
   * - ``body_*``
     - out, in
     - as the top's
     - body stream, as ``bodyL_*``
   * - ``hdr_req``
     - out
     - 1
     - a finished header is waiting
   * - ``hdr_gnt``
     - in
     - 1
     - one-cycle grant from the top's arbiter
   * - ``hdr_valid``, ``hdr_data``
     - out
     - 1, 32
     - header beats, bits ``32b+31:32b`` in beat b, four consecutive beats
       after a grant
   * - ``idle``
     - out
     - 1
     - no subblock, body beat or header is held in the tile
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - the tile's two scan chains

The top sends a subblock only when it holds a credit for that tile, and it holds
``ENTRIES`` credits after a tile restart. Count cycles from the clock edge at
which the tile samples the subblock's first beat. ``sb_credit`` is sampled at
the tile's pin at most 12 edges later, and the last body beat is transferred
(valid and ready both high) at most 16 edges later while ``body_ready`` is high,
except while the header stall below holds the subblock.
The tile keeps one running context and one finished-header register for each
slot. A tile whose finished-header register for that slot is still full when
the slot's next tile completes holds its last subblock, and credits, until the
header has been sent.

A header leaves on a grant. ``hdr_gnt`` is high for one cycle. The tile drives
the first of the four beats in the second cycle after the one in which
``hdr_gnt`` is high at its pin, and the other three in the cycles after it.
``hdr_req`` may still be high in the cycle after the grant, and a grant that
arrives while beats are being sent is ignored. The top's arbiter therefore
grants the same tile again only after it has received that tile's fourth beat.

``body_ready`` loads the tile's body output register and its one-beat skid
entry. It reaches no other logic, so the tile's path from that pin is as short
as that of a registered input.

When both finished-header registers are full, the header of the tile that
completed first leaves first, so that a tile drawn twice in succession on one
lane leaves the newer header in the cache. A tile's header is finished when its
subblock 15 starts compaction, so the order between the header on ``hdr_*`` and
the last body beats of that tile is free.
