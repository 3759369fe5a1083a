// Encoder tile testbench

`timescale 1ns / 1ps

module fbc_tile_tb;

  import fbc_pkg::*;
  import fbc_ref_pkg::*;

  localparam int MAX_OPS = 2048;
  localparam int MAX_SEGMENTS = 64;
  localparam int RECORDS = 64;
  localparam int BEATS = 512;
  localparam int PENDING = 16;
  localparam int CREDIT_BOUND = 12;
  localparam int LATENCY_BOUND = 16;
  localparam int HEADER_DELAY = 2;
  localparam int TOP_CREDIT_CYCLES = 3;

  // clock from the period given by the run
  real period_ns = 0.888;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.888;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // tile ports
  logic rst_n = 1'b0;
  logic sb_valid = 1'b0;
  logic [BEAT_W-1:0] sb_data = '0;
  logic [1:0] sb_beat = '0;
  logic sb_slot = 1'b0;
  logic [TILE_INDEX_W-1:0] sb_tile = '0;
  logic [3:0] sb_sub = '0;
  logic sb_credit;
  logic body_valid;
  logic body_ready = 1'b0;
  logic [BEAT_W-1:0] body_data;
  logic [BODY_ADDR_W-1:0] body_addr;
  logic [WORDS_PER_BEAT-1:0] body_strobe;
  logic body_last;
  logic hdr_req;
  logic hdr_gnt = 1'b0;
  logic hdr_valid;
  logic [HDR_SERIAL_W-1:0] hdr_data;
  logic idle;
  logic scan_en = 1'b0;
  logic [TILE_CHAINS-1:0] scan_in = '0;
  logic [TILE_CHAINS-1:0] scan_out;

  fbc_tile dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .sb_valid    (sb_valid),
    .sb_data     (sb_data),
    .sb_beat     (sb_beat),
    .sb_slot     (sb_slot),
    .sb_tile     (sb_tile),
    .sb_sub      (sb_sub),
    .sb_credit   (sb_credit),
    .body_valid  (body_valid),
    .body_ready  (body_ready),
    .body_data   (body_data),
    .body_addr   (body_addr),
    .body_strobe (body_strobe),
    .body_last   (body_last),
    .hdr_req     (hdr_req),
    .hdr_gnt     (hdr_gnt),
    .hdr_valid   (hdr_valid),
    .hdr_data    (hdr_data),
    .idle        (idle),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // run settings
  string test_name = "workload";
  int seed = 1;
  int max_errors = 8;
  int ready_percent = 100;
  bit ready_bursts = 1'b0;
  int burst_left = 0;
  int grant_delay_max = 0;
  bit stray_grants = 1'b0;
  int stray_grants_sent = 0;
  int stray_grant_cycle = -100;
  int cycle_limit = 40000;
  int credit_delay = 0;

  // subblock program
  logic [511:0] op_quads [MAX_OPS];
  int op_slot [MAX_OPS];
  logic [TILE_INDEX_W-1:0] op_tile [MAX_OPS];
  int op_sub [MAX_OPS];
  int op_gap [MAX_OPS];
  int op_segment [MAX_OPS];
  bit op_hold [MAX_OPS];
  bit op_resume [MAX_OPS];
  int op_count = 0;
  int segment_first [MAX_SEGMENTS];
  int segment_count = 0;
  int reset_op [MAX_SEGMENTS];
  int reset_delay [MAX_SEGMENTS];
  int reset_length [MAX_SEGMENTS];

  // tiles being built
  logic [511:0] build_quads [2][16];
  logic [TILE_INDEX_W-1:0] build_tile [2];

  // tile indices spread over the whole field
  function automatic logic [TILE_INDEX_W-1:0] new_tile_index();
    return TILE_INDEX_W'($urandom);
  endfunction

  // fill one tile of a family
  task automatic make_tile(input int which, input family_t family);
    for (int s = 0; s < 16; s++) build_quads[which][s] = family_subblock(family);
    build_tile[which] = new_tile_index();
  endtask

  // append one subblock of a built tile
  task automatic append_op(input int which, input int slot, input int sub, input int gap);
    op_quads[op_count] = build_quads[which][sub];
    op_slot[op_count] = slot;
    op_tile[op_count] = build_tile[which];
    op_sub[op_count] = sub;
    op_gap[op_count] = gap;
    op_segment[op_count] = segment_count - 1;
    op_hold[op_count] = 1'b0;
    op_resume[op_count] = 1'b0;
    op_count++;
  endtask

  // start a new segment of the program
  task automatic new_segment();
    segment_first[segment_count] = op_count;
    reset_op[segment_count] = -1;
    reset_delay[segment_count] = 0;
    reset_length[segment_count] = 0;
    segment_count++;
  endtask

  // random gap: none most of the time
  function automatic int random_gap(input int percent, input int longest);
    if (int'($urandom_range(0, 99)) < percent) return $urandom_range(1, longest);
    return 0;
  endfunction

  // send a built tile whole on one slot
  task automatic emit_tile(input int which, input int slot, input int gap_percent, input int gap_max);
    for (int s = 0; s < 16; s++) append_op(which, slot, s, random_gap(gap_percent, gap_max));
  endtask

  // send two built tiles interleaved by subblock, strictly or at random
  task automatic emit_pair(input bit strict, input int gap_percent, input int gap_max);
    int next [2];
    int pick;
    next[0] = 0;
    next[1] = 0;
    while (next[0] < 16 || next[1] < 16) begin
      if (strict) pick = (next[0] <= next[1]) ? 0 : 1;
      else pick = $urandom_range(0, 1);
      if (next[pick] == 16) pick = 1 - pick;
      append_op(pick, pick, next[pick], random_gap(gap_percent, gap_max));
      next[pick]++;
    end
  endtask

  // random traffic: tiles of mixed families on both slots
  task automatic emit_random(input int tiles, input int gap_percent, input int gap_max);
    for (int t = 0; t < tiles; t += 2) begin
      make_tile(0, FAMILY_MIXED);
      make_tile(1, FAMILY_MIXED);
      if ($urandom_range(0, 3) == 0) build_tile[1] = build_tile[0];
      case ($urandom_range(0, 2))
        0: emit_pair(1'b0, gap_percent, gap_max);
        1: begin
          emit_tile(0, 0, gap_percent, gap_max);
          emit_tile(1, 1, gap_percent, gap_max);
        end
        default: begin
          emit_tile(0, 1, gap_percent, gap_max);
          emit_tile(1, 1, gap_percent, gap_max);
        end
      endcase
    end
  endtask

  // first subblock of each resumed tile, slot 1 on the odd rounds
  localparam int RESUME_FIRST [8] = '{10, 12, 11, 15, 3, 14, 1, 13};

  // build the program of the run
  task automatic build_program();
    new_segment();
    case (test_name)
      "workload": begin
        for (int t = 0; t < 24; t++) begin
          make_tile(0, FAMILY_NOISE);
          emit_tile(0, t % 2, 0, 0);
        end
        for (int t = 0; t < 12; t++) begin
          make_tile(0, FAMILY_NOISE);
          make_tile(1, FAMILY_NOISE);
          emit_pair(1'b0, 0, 0);
        end
      end
      "flat": begin
        for (int t = 0; t < 24; t++) begin
          make_tile(0, (t % 2 == 0) ? FAMILY_FLAT : FAMILY_MIXED);
          emit_tile(0, $urandom_range(0, 1), 40, 30);
        end
        for (int t = 0; t < 4; t++) begin
          make_tile(0, FAMILY_FLAT);
          make_tile(1, FAMILY_MIXED);
          emit_pair(1'b0, 40, 30);
        end
      end
      "worst": begin
        for (int t = 0; t < 16; t++) begin
          for (int s = 0; s < 16; s++) build_quads[0][s] = worst_subblock(s % 2 == 1);
          build_tile[0] = new_tile_index();
          if (t % 4 == 3) begin
            make_tile(1, FAMILY_OPAQUE);
            emit_pair(1'b1, 0, 0);
          end else begin
            emit_tile(0, t % 2, 0, 0);
          end
        end
      end
      "case5": begin
        for (int t = 0; t < 8; t++) begin
          for (int which = 0; which < 2; which++) begin
            for (int s = 0; s < 16; s++) begin
              case ((s + t) % 3)
                0: build_quads[which][s] = sized_subblock(10);
                1: build_quads[which][s] = worst_subblock(1'b1);
                default: build_quads[which][s] = worst_subblock(1'b0);
              endcase
            end
            build_tile[which] = new_tile_index();
          end
          if (t % 2 == 0) begin
            emit_tile(0, 0, 0, 0);
            emit_tile(1, 1, 0, 0);
          end else begin
            emit_pair(1'b1, 0, 0);
          end
        end
      end
      "dr12": begin
        for (int t = 0; t < 16; t++) begin
          for (int s = 0; s < 16; s++) build_quads[0][s] = worst_subblock(s % 2 == 1);
          case (t % 4)
            1: build_quads[0][15] = sized_subblock(23);
            2: build_quads[0][15] = sized_subblock(15);
            3: build_quads[0][15] = sized_subblock(7);
            default: ;
          endcase
          build_tile[0] = new_tile_index();
          make_tile(1, FAMILY_NOISE);
          emit_tile(0, t % 2, 0, 0);
          emit_tile(1, (t / 2) % 2, 0, 0);
        end
      end
      "slots", "grants": begin
        stray_grants = test_name == "grants";
        for (int round = 0; round < 6; round++) begin
          for (int pair = 0; pair < 2; pair++) begin
            make_tile(0, FAMILY_MIXED);
            make_tile(1, round == 2 ? FAMILY_NOISE : FAMILY_MIXED);
            if (round == 3) build_tile[1] = build_tile[0];
            emit_pair(1'b1, 0, 0);
            if (pair == 0) op_hold[op_count - 32] = 1'b1;
          end
          for (int gap = 0; gap < 4; gap++) begin
            make_tile(0, FAMILY_FLAT);
            emit_tile(0, gap % 2, 100, 24);
          end
        end
      end
      "interleave31": begin
        credit_delay = TOP_CREDIT_CYCLES;
        for (int pair = 0; pair < 8; pair++) begin
          for (int which = 0; which < 2; which++) begin
            build_quads[which][0] = worst_subblock((pair + which) % 2 == 1);
            for (int s = 1; s < 16; s++) build_quads[which][s] = family_subblock(FAMILY_NOISE);
            for (int s = 0; s < 16; s++) begin
              if (subblock_size(build_quads[which][s]) != (s == 0 ? 31 : 32)) begin
                fail($sformatf("stimulus: subblock %0d of pair %0d codes to %0d words", s, pair,
                               subblock_size(build_quads[which][s])));
              end
            end
          end
          build_tile[0] = new_tile_index();
          build_tile[1] = build_tile[0] ^ TILE_INDEX_W'(1);
          emit_pair(1'b1, 0, 0);
        end
      end
      "backpressure": begin
        ready_percent = 60;
        ready_bursts = 1'b1;
        grant_delay_max = 12;
        emit_random(24, 20, 6);
        for (int t = 0; t < 8; t++) begin
          for (int s = 0; s < 16; s++) build_quads[0][s] = worst_subblock(s % 2 == 1);
          build_tile[0] = new_tile_index();
          emit_tile(0, t % 2, 0, 0);
        end
      end
      "reset": begin
        for (int segment = 0; segment < 12; segment++) begin
          if (segment > 0) new_segment();
          emit_random(4, 10, 8);
          reset_op[segment_count - 1] = segment_first[segment_count - 1] + $urandom_range(0, 40);
          reset_delay[segment_count - 1] = $urandom_range(0, 12);
          reset_length[segment_count - 1] = $urandom_range(1, 6);
        end

        // After a rail fault the top resumes a slot where its replay stood.
        // A reset cuts a tile after its subblock 12, and the same slot then
        // goes on from a later subblock of that tile. The delay keeps the
        // reset ahead of the segment's last three subblocks.
        for (int round = 0; round < 8; round++) begin
          new_segment();
          make_tile(0, FAMILY_MIXED);
          emit_tile(0, round % 2, 0, 0);
          reset_op[segment_count - 1] = segment_first[segment_count - 1] + 12;
          reset_delay[segment_count - 1] = $urandom_range(0, 6);
          reset_length[segment_count - 1] = $urandom_range(1, 4);
          new_segment();
          for (int s = RESUME_FIRST[round]; s < 16; s++) append_op(0, round % 2, s, 0);
          op_resume[segment_first[segment_count - 1]] = 1'b1;
        end
        new_segment();
        emit_random(4, 10, 8);
      end
      default: begin
        ready_percent = 100;
        emit_random(48, 15, 20);
      end
    endcase
  endtask

  // scoreboard: outstanding subblocks in arrival order
  int record_first [RECORDS];
  int record_beats_left [RECORDS];
  bit record_credit [RECORDS];
  bit record_exempt [RECORDS];
  int record_head = 0;
  int record_credit_next = 0;
  int record_tail = 0;

  // scoreboard: expected body beats in order
  logic [BODY_ADDR_W-1:0] expect_addr [BEATS];
  logic [BEAT_W-1:0] expect_data [BEATS];
  logic [WORDS_PER_BEAT-1:0] expect_strobe [BEATS];
  bit expect_last [BEATS];
  bit expect_final [BEATS];
  int expect_record [BEATS];
  int expect_head = 0;
  int expect_tail = 0;

  // scoreboard: running context of each slot
  logic [TILE_INDEX_W-1:0] context_tile [2];
  int context_next [2];
  int context_offset [2];
  logic [95:0] context_sizes [2];

  // scoreboard: finished headers waiting to be sent
  bit pending_valid [PENDING];
  logic [HDR_W-1:0] pending_header [PENDING];
  int pending_since [PENDING];
  int ungranted = 0;

  // header transfer
  int header_state = 0;
  int header_wait = 0;
  int header_beat = 0;
  logic [HDR_W-1:0] header_seen = '0;
  logic [HDR_SERIAL_W-1:0] header_data_last = '0;
  bit header_data_known = 1'b0;
  int grant_countdown = -1;
  int grant_age = 8;
  bit grant_hold = 1'b0;
  int hold_start = 0;

  // driver
  int cycle = 0;
  int op_index = 0;
  int drive_op = -1;
  int drive_beat = 0;
  int gap_left = 0;
  int credits = 0;
  int credit_due [$];
  int credit_stalls = 0;
  int reset_left = 8;
  int reset_countdown = -1;
  int reset_segment = -1;
  int reset_edges = 0;
  int resets_done = 0;
  int first_cycle_sends = 0;

  // output checking
  bit body_was_valid = 1'b0;
  bit body_was_taken = 1'b0;
  logic [BEAT_W + BODY_ADDR_W + WORDS_PER_BEAT:0] body_was_payload = '0;
  bit disturbed = 1'b0;
  int idle_free_since = 0;
  int last_event = 0;
  int errors = 0;
  bit finished = 1'b0;
  int end_wait = 0;

  // figures
  int latency_worst = 0;
  int credit_worst = 0;
  int bounded_subblocks = 0;
  int exempt_subblocks = 0;
  int window_first = -1;
  int window_last = -1;
  int window_subblocks = 0;
  int subblocks_sent = 0;
  int headers_sent = 0;
  int beats_taken = 0;

  // report a failure and stop after a few
  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL cycle %0d (%0t): %s", cycle, $realtime, message);
    if (errors >= max_errors) begin
      $display("BENCH FAIL: stopping after %0d errors", errors);
      $finish;
    end
  endtask

  // clear everything the tile held, as a reset does
  task automatic clear_scoreboard();
    record_head = 0;
    record_credit_next = 0;
    record_tail = 0;
    expect_head = 0;
    expect_tail = 0;
    for (int s = 0; s < 2; s++) begin
      context_tile[s] = '0;
      context_next[s] = 0;
      context_offset[s] = 0;
      context_sizes[s] = '0;
    end
    for (int p = 0; p < PENDING; p++) begin
      pending_valid[p] = 1'b0;
      pending_header[p] = '0;
      pending_since[p] = 0;
    end
    ungranted = 0;
    header_state = 0;
    header_wait = 0;
    header_beat = 0;
    grant_countdown = -1;
    credits = ENTRIES;
    credit_due.delete();
    disturbed = 1'b0;
  endtask

  // record a subblock whose first beat the tile samples now
  task automatic accept_subblock(input int op);
    int size;
    int slot;
    int record;
    int free;
    logic [511:0] words;
    logic [BEAT_W-1:0] data;
    logic [WORDS_PER_BEAT-1:0] strobe;
    int beats;
    slot = op_slot[op];

    // Open or continue the slot context. A tile resumed after a reset counts
    // its offsets from zero, and its header gives size 0 for the subblocks
    // that it did not get, the values that the reset leaves. Nothing of the
    // tile from before the reset may show.
    if (op_sub[op] == 0 || op_resume[op]) begin
      context_tile[slot] = op_tile[op];
      context_next[slot] = op_sub[op];
      context_offset[slot] = 0;
      context_sizes[slot] = '0;
    end
    if (context_next[slot] != op_sub[op] || context_tile[slot] != op_tile[op]) begin
      fail($sformatf("bench program out of order at op %0d", op));
    end

    // expected beats of the subblock
    encode_subblock(op_quads[op], size, words);
    beats = beat_count(size);
    record = record_head;
    if (record_head - record_tail >= RECORDS) fail("more subblocks held than the bench can track");
    record_first[record % RECORDS] = cycle;
    record_beats_left[record % RECORDS] = beats;
    record_credit[record % RECORDS] = 1'b0;
    record_exempt[record % RECORDS] = disturbed;
    record_head++;
    for (int b = 0; b < beats; b++) begin
      subblock_beat(words, size, b, data, strobe);
      expect_addr[expect_head % BEATS] = {op_tile[op], 6'(context_offset[slot] + b)};
      expect_data[expect_head % BEATS] = data;
      expect_strobe[expect_head % BEATS] = strobe;
      expect_last[expect_head % BEATS] = (op_sub[op] == 15) && (b == beats - 1);
      expect_final[expect_head % BEATS] = (b == beats - 1);
      expect_record[expect_head % BEATS] = record;
      expect_head++;
    end
    context_sizes[slot][6 * op_sub[op] +: 6] = 6'(size);
    context_offset[slot] += beats;
    context_next[slot]++;

    // a finished tile leaves a header
    if (op_sub[op] == 15) begin
      free = -1;
      for (int p = 0; p < PENDING; p++) begin
        if (free < 0 && !pending_valid[p]) free = p;
      end
      if (free < 0) begin
        fail("bench header list full");
      end else begin
        pending_valid[free] = 1'b1;
        pending_header[free] = tile_header(op_tile[op], context_sizes[slot]);
        pending_since[free] = cycle;
      end
      ungranted++;
    end

    // throughput window
    subblocks_sent++;
    if (op >= 64 && op < op_count - 64) begin
      if (window_first < 0) window_first = cycle;
      window_last = cycle;
      window_subblocks++;
    end
  endtask

  // Both bounds count edges from the one at which the tile samples beat 0. A
  // credit counts at the edge where the top samples sb_credit, and a body beat
  // at the edge of its transfer, so a tile one cycle late reads 13 or 17.

  // a credit came back
  task automatic take_credit();
    int record;
    int delay;
    if (record_credit_next == record_head) begin
      fail("sb_credit with no subblock outstanding");
      return;
    end
    record = record_credit_next % RECORDS;
    delay = cycle - record_first[record];
    record_credit[record] = 1'b1;
    record_credit_next++;
    credit_due.push_back(cycle + credit_delay);
    if (credits + credit_due.size() > ENTRIES) begin
      fail($sformatf("credits exceed ENTRIES (%0d)", credits + credit_due.size()));
    end
    if (!record_exempt[record]) begin
      if (delay > credit_worst) credit_worst = delay;
      if (delay > CREDIT_BOUND) begin
        fail($sformatf("sb_credit %0d cycles after the first beat, bound %0d", delay, CREDIT_BOUND));
      end
    end
  endtask

  // a body beat was taken
  task automatic take_beat();
    int slot;
    int record;
    int latency;
    logic [BEAT_W + BODY_ADDR_W + WORDS_PER_BEAT:0] expected;
    if (expect_tail == expect_head) begin
      fail($sformatf("unexpected body beat addr %h strobe %h data %h", body_addr, body_strobe, body_data));
      return;
    end
    slot = expect_tail % BEATS;
    expected = {expect_addr[slot], expect_strobe[slot], expect_last[slot], expect_data[slot]};
    if ({body_addr, body_strobe, body_last, body_data} !== expected) begin
      fail($sformatf("body beat: expected addr %h strobe %h last %0d data %h, seen addr %h strobe %h last %0d data %h",
                     expect_addr[slot], expect_strobe[slot], expect_last[slot], expect_data[slot],
                     body_addr, body_strobe, body_last, body_data));
    end
    record = expect_record[slot] % RECORDS;
    record_beats_left[record]--;
    if (expect_final[slot] && record_exempt[record]) exempt_subblocks++;
    if (expect_final[slot] && !record_exempt[record]) begin
      bounded_subblocks++;
      latency = cycle - record_first[record];
      if (latency > latency_worst) latency_worst = latency;
      if (latency > LATENCY_BOUND) begin
        fail($sformatf("last body beat %0d cycles after the first beat, bound %0d", latency, LATENCY_BOUND));
      end
    end
    expect_tail++;
    beats_taken++;
  endtask

  // a whole header arrived, which must be the oldest finished one
  task automatic take_header(input logic [HDR_W-1:0] header);
    int oldest;
    int found;
    oldest = -1;
    found = -1;
    for (int p = 0; p < PENDING; p++) begin
      if (pending_valid[p] && (oldest < 0 || pending_since[p] < pending_since[oldest])) oldest = p;
    end
    for (int p = 0; p < PENDING; p++) begin
      if (found < 0 && pending_valid[p] && pending_header[p] == header) found = p;
    end
    if (oldest >= 0 && pending_header[oldest] == header) found = oldest;
    if (found < 0) begin
      fail($sformatf("header %h matches no finished tile", header));
      for (int p = 0; p < PENDING; p++) begin
        if (pending_valid[p]) $display("  waiting header %h", pending_header[p]);
      end
    end else begin
      if (found != oldest) begin
        fail($sformatf("header of tile %h (finished at cycle %0d) left before that of tile %h (finished at cycle %0d)",
                       header[127:104], pending_since[found], pending_header[oldest][127:104], pending_since[oldest]));
      end
      pending_valid[found] = 1'b0;
    end
    headers_sent++;
  endtask

  // oldest item the tile holds, or -1
  function automatic int oldest_held();
    int oldest;
    oldest = -1;
    if (record_tail != record_head) oldest = record_first[record_tail % RECORDS];
    for (int p = 0; p < PENDING; p++) begin
      if (pending_valid[p] && (oldest < 0 || pending_since[p] < oldest)) oldest = pending_since[p];
    end
    return oldest;
  endfunction

  function automatic bit headers_waiting();
    for (int p = 0; p < PENDING; p++) begin
      if (pending_valid[p]) return 1'b1;
    end
    return 1'b0;
  endfunction

  // run setup
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($urandom(seed));
    build_program();
    clear_scoreboard();
    $display("fbc_tile_tb: test %s seed %0d ENTRIES %0d, %0d subblocks in %0d segments, period %0.3f ns",
             test_name, seed, ENTRIES, op_count, segment_count, period_ns);
  end

  // check, keep score and drive, once a cycle
  always @(posedge clk) begin
    int oldest;
    bit in_reset;
    bit taken;
    bit release_now;
    cycle++;
    in_reset = !rst_n;

    // tile in reset: outputs quiet, everything it held is gone
    if (in_reset) begin
      reset_edges++;
      if (reset_edges >= 2) begin
        if (body_valid) fail("body_valid during reset");
        if (sb_credit) fail("sb_credit during reset");
        if (hdr_req) fail("hdr_req during reset");
        if (hdr_valid) fail("hdr_valid during reset");
      end
      if (reset_edges >= 3 && !idle) fail("idle low during reset");
      clear_scoreboard();
      body_was_valid = 1'b0;
      header_data_known = 1'b0;
      idle_free_since = cycle;
      last_event = cycle;
    end else begin
      reset_edges = 0;

      // body stream: a payload is held until it is taken
      if (body_was_valid && !body_was_taken) begin
        if (!body_valid) fail("body_valid dropped before the beat was taken");
        else if ({body_addr, body_strobe, body_last, body_data} != body_was_payload) begin
          fail("body payload changed before the beat was taken");
        end
      end
      taken = body_valid && body_ready;
      if (taken) begin
        take_beat();
        last_event = cycle;
      end
      body_was_valid = body_valid;
      body_was_taken = taken;
      body_was_payload = {body_addr, body_strobe, body_last, body_data};

      // credits
      if (sb_credit) begin
        take_credit();
        last_event = cycle;
      end

      // subblocks that the tile samples now
      if (sb_valid && sb_beat == 2'd0) begin
        accept_subblock(drive_op);
        last_event = cycle;
      end

      // The credit and transit bounds hold only with body_ready high and a free
      // header register, so subblocks that meet back-pressure or a withheld grant
      // are exempt until the tile has drained.
      if ((body_valid && !body_ready) || (hdr_req && (grant_hold || grant_countdown > 0))) disturbed = 1'b1;
      if (disturbed) begin
        for (int r = record_tail; r < record_head; r++) record_exempt[r % RECORDS] = 1'b1;
      end

      // retire subblocks with their credit and beats all out
      while (record_tail != record_credit_next && record_beats_left[record_tail % RECORDS] == 0) begin
        record_tail++;
      end
      if (record_tail == record_head && !body_valid && !(hdr_req && grant_hold)) disturbed = 1'b0;

      // The tile registers hdr_gnt before it clears hdr_req, so a request is
      // judged from the second edge after a grant.
      if (hdr_gnt) grant_age = 0;
      else if (grant_age < 8) grant_age++;
      if (hdr_req && ungranted == 0 && grant_age > 1) fail("hdr_req with no finished header waiting");

      // serial header data holds between beats
      if (!hdr_valid && header_data_known && hdr_data != header_data_last) fail("hdr_data changed without hdr_valid");
      header_data_last = hdr_data;
      header_data_known = 1'b1;

      // header beats follow a grant
      case (header_state)
        0: if (hdr_valid) fail("hdr_valid without a grant");
        1: begin
          header_wait++;
          if (hdr_valid) begin
            if (header_wait != HEADER_DELAY + 1 && cycle - stray_grant_cycle <= 8) begin
              fail($sformatf("header beat 0 at cycle %0d follows the grant at cycle %0d, which came inside the beats of the previous header and must be ignored",
                             cycle, stray_grant_cycle));
            end else if (header_wait != HEADER_DELAY + 1) begin
              fail($sformatf("first header beat %0d cycles after the grant cycle, not %0d", header_wait - 1, HEADER_DELAY));
            end
            header_seen[31:0] = hdr_data;
            header_beat = 1;
            header_state = 2;
          end else if (header_wait == HEADER_DELAY + 1) begin
            fail($sformatf("no header beat %0d cycles after the grant cycle", HEADER_DELAY));
          end else if (header_wait > HEADER_DELAY + 4) begin
            header_state = 0;
          end
        end
        default: begin
          if (!hdr_valid) begin
            fail($sformatf("header beat %0d missing", header_beat));
            header_state = 0;
          end else begin
            header_seen[32 * header_beat +: 32] = hdr_data;
            header_beat++;
            if (header_beat == 4) begin
              take_header(header_seen);
              header_state = 0;
              last_event = cycle;
            end
          end
        end
      endcase

      // idle: low while the tile holds work, high once it is empty
      oldest = oldest_held();
      if (oldest >= 0) begin
        idle_free_since = cycle;
        if (idle && oldest <= cycle - 4) begin
          fail($sformatf("idle high while the tile holds work since cycle %0d (%0d subblocks, %0d beats, headers %0d)",
                         oldest, record_head - record_tail, expect_head - expect_tail, headers_waiting()));
        end
      end else if (!idle && cycle - idle_free_since > 4 && !(sb_valid && sb_beat != 2'd0)) begin
        fail("idle low with nothing held");
      end
    end

    // grant policy
    if (drive_op >= 0 && op_hold[drive_op] && !grant_hold) begin
      grant_hold = 1'b1;
      hold_start = cycle;
    end
    if (grant_hold) begin
      if (cycle - last_event > 96 || cycle - hold_start > 600) begin
        grant_hold = 1'b0;
        $display("cycle %0d: grants resume after a hold, hdr_req %0d, %0d headers waiting", cycle, hdr_req, ungranted);
        if (!hdr_req) fail("no hdr_req while headers wait under a withheld grant");
      end
    end
    hdr_gnt <= 1'b0;
    if (!in_reset && hdr_req && header_state == 0 && !grant_hold && !hdr_gnt && ungranted > 0) begin
      if (grant_countdown < 0) grant_countdown = $urandom_range(0, grant_delay_max);
      if (grant_countdown == 0) begin
        hdr_gnt <= 1'b1;
        ungranted--;
        header_state = 1;
        header_wait = 0;
        grant_countdown = -1;
      end else begin
        grant_countdown--;
      end
    end else if (!in_reset && stray_grants && hdr_req && ungranted > 0 && header_state == 2
                 && (header_beat == 1 || header_beat == 2) && $urandom_range(0, 2) == 0) begin
      // A grant inside the beats of another header must be ignored, so a tile
      // that took it would send beats with no grant and fail above.
      hdr_gnt <= 1'b1;
      stray_grants_sent++;
      stray_grant_cycle = cycle + 1;
    end

    // body ready pattern, at random each cycle or held for bursts of up to 16 cycles
    if (in_reset) begin
      body_ready <= 1'($urandom_range(0, 1));
    end else if (!ready_bursts) begin
      body_ready <= int'($urandom_range(0, 99)) < ready_percent;
    end else if (burst_left > 0) begin
      burst_left--;
    end else begin
      body_ready <= int'($urandom_range(0, 99)) < ready_percent;
      burst_left = $urandom_range(0, 15);
    end

    // reset schedule, the first subblock after a reset going out with the release
    release_now = 1'b0;
    if (reset_left > 0) begin
      reset_left--;
      rst_n <= (reset_left == 0);
      release_now = (reset_left == 0);
    end
    if (reset_countdown > 0) begin
      reset_countdown--;
    end else if (reset_countdown == 0) begin
      reset_countdown = -1;
      reset_left = reset_length[reset_segment];
      rst_n <= 1'b0;
      resets_done++;
      $display("cycle %0d: reset for %0d cycles in segment %0d", cycle, reset_left, reset_segment);
      drive_op = -1;
      gap_left = 0;
      if (reset_segment + 1 < segment_count) op_index = segment_first[reset_segment + 1];
      else op_index = op_count;
    end

    // Hold each returned credit for the top's own share of the loop (credit
    // register, counter, staging read, issue register) where the run models it.
    while (credit_due.size() > 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      credits++;
    end

    // subblock beats, each subblock with a credit
    if (reset_left > 0) begin
      sb_valid <= 1'($urandom_range(0, 1));
      sb_data <= {4{$urandom}};
      sb_beat <= 2'($urandom);
      sb_slot <= 1'($urandom);
      sb_sub <= 4'($urandom);
      sb_tile <= TILE_INDEX_W'($urandom);
      drive_op = -1;
    end else if (drive_op >= 0 && drive_beat < 3) begin
      drive_beat++;
      sb_valid <= 1'b1;
      sb_beat <= 2'(drive_beat);
      sb_data <= op_quads[drive_op][128 * drive_beat +: 128];
    end else begin
      drive_op = -1;
      sb_valid <= 1'b0;
      if (op_index < op_count) begin
        if (release_now) gap_left = 0;
        else if (gap_left == 0 && op_gap[op_index] > 0 && sb_valid) gap_left = op_gap[op_index];
        if (gap_left > 0) begin
          gap_left--;
        end else if (credits > 0) begin
          drive_op = op_index;
          drive_beat = 0;
          credits--;
          op_index++;
          sb_valid <= 1'b1;
          sb_beat <= 2'd0;
          sb_data <= op_quads[drive_op][127:0];
          if (release_now && resets_done > 0) first_cycle_sends++;
          sb_slot <= 1'(op_slot[drive_op]);
          sb_tile <= op_tile[drive_op];
          sb_sub <= 4'(op_sub[drive_op]);

          // arm a reset for this segment
          if (op_segment[drive_op] != reset_segment && reset_op[op_segment[drive_op]] == drive_op) begin
            reset_segment = op_segment[drive_op];
            reset_countdown = reset_delay[reset_segment];
          end
        end else begin
          credit_stalls++;
        end
      end
    end

    // end of run once everything is out and the tile stays quiet
    if (finished) begin
      end_wait++;
      if (body_valid || sb_credit || hdr_req || hdr_valid || !idle) begin
        fail($sformatf("tile active after the end of traffic: body_valid %0d sb_credit %0d hdr_req %0d hdr_valid %0d idle %0d",
                       body_valid, sb_credit, hdr_req, hdr_valid, idle));
      end
      if (end_wait == 24) finish_run();
    end else if (op_index >= op_count && drive_op < 0 && reset_left == 0 && reset_countdown < 0
                 && rst_n && record_tail == record_head && expect_tail == expect_head && !headers_waiting()
                 && header_state == 0 && idle) begin
      finished = 1'b1;
      end_wait = 0;
    end

    // watchdog
    if (cycle - last_event > 800 && !grant_hold) begin
      fail($sformatf("no progress for 800 cycles: op %0d of %0d, credits %0d, %0d beats and %0d headers waiting, hdr_req %0d, idle %0d",
                     op_index, op_count, credits, expect_head - expect_tail, ungranted, hdr_req, idle));
      $display("BENCH FAIL");
      $finish;
    end
    if (cycle > cycle_limit) begin
      fail("cycle limit reached");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // figures and verdict
  task automatic finish_run();
    real pixels_per_cycle;
    $display("fbc_tile_tb: %0d subblocks, %0d body beats, %0d headers, %0d resets in %0d cycles",
             subblocks_sent, beats_taken, headers_sent, resets_done, cycle);
    $display("fbc_tile_tb: worst credit delay %0d cycles, worst subblock transit %0d cycles",
             credit_worst, latency_worst);
    if (stray_grants) begin
      $display("fbc_tile_tb: %0d grants sent inside the beats of another header", stray_grants_sent);
      if (stray_grants_sent == 0) fail("no grant was sent inside the beats of a header");
    end
    if (resets_done > 0) begin
      $display("fbc_tile_tb: %0d of %0d resets followed by a subblock in the first cycle", first_cycle_sends, resets_done);
      if (first_cycle_sends == 0) fail("no subblock in the first cycle after a reset");
    end
    $display("fbc_tile_tb: %0d subblocks held to both bounds, %0d exempt, %0d cycles waiting for a credit",
             bounded_subblocks, exempt_subblocks, credit_stalls);
    $display("FIGURE credit_cycles %0d", credit_worst);
    $display("FIGURE latency_cycles %0d", latency_worst);

    // throughput over the middle of the run
    if (test_name == "workload" || test_name == "interleave31") begin
      if (window_last > window_first) begin
        pixels_per_cycle = 16.0 * real'(window_subblocks - 1) / real'(window_last - window_first);
      end else begin
        pixels_per_cycle = 0.0;
      end
      $display("fbc_tile_tb: %0d subblocks in the window from cycle %0d to %0d", window_subblocks, window_first,
               window_last);
      $display("FIGURE pixels_per_cycle %0.3f", pixels_per_cycle);
      if (pixels_per_cycle < 4.0) fail("throughput below four pixels per cycle");
    end

    // The interleaved run holds every subblock to the bounds with the top's
    // credit loop, so an exempt subblock or a wait for a credit is a failure.
    if (test_name == "interleave31") begin
      if (exempt_subblocks > 0) fail($sformatf("%0d subblocks escaped the bounds", exempt_subblocks));
      if (bounded_subblocks != op_count) begin
        fail($sformatf("%0d of %0d subblocks held to the bounds", bounded_subblocks, op_count));
      end
      if (credit_stalls > 0) fail($sformatf("the credit loop held back a subblock for %0d cycles", credit_stalls));
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

endmodule
