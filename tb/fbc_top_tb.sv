// Top-level testbench

`timescale 1ns / 1ps

module fbc_top_tb;

  import fbc_pkg::*;
  import fbc_ref_pkg::*;

  localparam int DRAWS = 1024;
  localparam int QUEUE = 8192;
  localparam int ACTIVE = 8;
  localparam int PENDING = 96;
  localparam int BODY_BEATS = 16384;
  localparam int REG_TIMEOUT = 600;
  localparam int OPEN_SLACK = 32;
  localparam int PORT_DEPTH = 3;
  localparam int LOG = 512;
  localparam int COPIES = 8;
  localparam logic [31:0] ID_VALUE = 32'h46424331;

  // register indices
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_SETTLE = 8'h03;
  localparam logic [7:0] REG_RESET_HOLD = 8'h04;
  localparam logic [7:0] REG_STAGGER = 8'h05;
  localparam logic [7:0] REG_WAKE_TIMEOUT = 8'h06;
  localparam logic [7:0] REG_HEADERS = 8'h07;
  localparam logic [7:0] REG_LINES = 8'h08;

  // clocks: the core from the run's period, the register clock at 4 ns on an odd phase
  real period_ns = 0.888;
  real reg_half_ns = 2.0;
  real reg_delay_ns = 0.0;
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.888;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // A run may change the register clock's period, or stretch one low phase by
  // reg_delay_ns to move its edges against the core clock. The delay must be
  // set while clk_reg is high.
  initial begin
    #1.37;
    forever begin
      #(reg_half_ns + reg_delay_ns) clk_reg = 1'b1;
      reg_delay_ns = 0.0;
      #(reg_half_ns) clk_reg = 1'b0;
    end
  end

  // top ports
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic quad_valid [LANES];
  logic quad_ready [LANES];
  logic [BEAT_W-1:0] quad_data [LANES];
  logic [POS_W-1:0] quad_pos [LANES];
  logic body_valid [LANES];
  logic body_ready [LANES];
  logic [BEAT_W-1:0] body_data [LANES];
  logic [BODY_ADDR_W-1:0] body_addr [LANES];
  logic [WORDS_PER_BEAT-1:0] body_strobe [LANES];
  logic body_last [LANES];
  logic hdr_valid;
  logic hdr_ready = 1'b0;
  logic [HDR_W-1:0] hdr_data;
  logic [HDR_ADDR_W-1:0] hdr_addr;
  logic hdr_strobe;
  logic hdr_last;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [REG_ADDR_W-1:0] reg_addr = '0;
  logic [REG_DATA_W-1:0] reg_wdata = '0;
  logic reg_ack;
  logic [REG_DATA_W-1:0] reg_rdata;
  logic pwr_sleep_req = 1'b0;
  logic pwr_good = 1'b1;
  logic pwr_sleep_ack;
  logic pwr_off_req;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_W-1:0] scan_in = '0;
  logic [SCAN_W-1:0] scan_out;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      quad_valid[lane] = 1'b0;
      quad_data[lane] = '0;
      quad_pos[lane] = '0;
      body_ready[lane] = 1'b0;
    end
  end

`define FBC_LANE_PORTS(L) \
    .quad``L``_valid  (quad_valid[L]), \
    .quad``L``_ready  (quad_ready[L]), \
    .quad``L``_data   (quad_data[L]), \
    .quad``L``_pos    (quad_pos[L]), \
    .body``L``_valid  (body_valid[L]), \
    .body``L``_ready  (body_ready[L]), \
    .body``L``_data   (body_data[L]), \
    .body``L``_addr   (body_addr[L]), \
    .body``L``_strobe (body_strobe[L]), \
    .body``L``_last   (body_last[L]),

  fbc_top dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_reg       (clk_reg),
    .rst_reg_n     (rst_reg_n),
    `FBC_LANE_PORTS(0)
    `FBC_LANE_PORTS(1)
    `FBC_LANE_PORTS(2)
    `FBC_LANE_PORTS(3)
    `FBC_LANE_PORTS(4)
    `FBC_LANE_PORTS(5)
    `FBC_LANE_PORTS(6)
    `FBC_LANE_PORTS(7)
    .hdr_valid     (hdr_valid),
    .hdr_ready     (hdr_ready),
    .hdr_data      (hdr_data),
    .hdr_addr      (hdr_addr),
    .hdr_strobe    (hdr_strobe),
    .hdr_last      (hdr_last),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .pwr_sleep_req (pwr_sleep_req),
    .pwr_good      (pwr_good),
    .pwr_sleep_ack (pwr_sleep_ack),
    .pwr_off_req   (pwr_off_req),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

`undef FBC_LANE_PORTS

  // run settings
  string test_name = "workload";
  int seed = 1;
  int max_errors = 8;
  int errors = 0;

  // tile draws: one tile as sent once on one lane
  logic [TILE_INDEX_W-1:0] draw_tile [DRAWS];
  int draw_lane [DRAWS];
  logic [64*BEAT_W-1:0] draw_quads [DRAWS];
  logic [63:0] draw_present [DRAWS];
  int draw_received [DRAWS];
  int draw_size [DRAWS][16];
  logic [511:0] draw_words [DRAWS][16];
  int draw_next_sub [DRAWS];
  int draw_next_beat [DRAWS];
  int draw_offset [DRAWS];
  bit draw_lost [DRAWS];
  family_t draw_family [DRAWS];
  bit draw_made [DRAWS];
  logic [HDR_W-1:0] draw_header [DRAWS];
  bit draw_waiting [DRAWS];
  int draw_blocker [DRAWS][2];
  int draw_count = 0;

  // second copies of a draw's quads, sent as duplicates with other pixels
  int draw_copy [DRAWS];
  logic [63:0] draw_doubled [DRAWS];
  logic [64*BEAT_W-1:0] copy_quads [COPIES];
  int copy_count = 0;
  int copy_beats = 0;

  // quad sources: draw and raster quad of each queued quad
  int queue_draw [LANES][QUEUE];
  int queue_quad [LANES][QUEUE];
  bit queue_copy [LANES][QUEUE];
  int queue_head [LANES];
  int queue_tail [LANES];
  int valid_percent [LANES];
  int ready_percent [LANES];
  int hdr_ready_percent = 100;
  bit third_waiting [LANES];
  int third_accepted [LANES];

  // body scoreboard: draws started on each lane, oldest first
  int active_draw [LANES][ACTIVE];
  int active_count [LANES];
  int lane_mid [LANES];
  int accepted [LANES];
  int beats_taken [LANES];
  int stall_cycles [LANES];

  // header scoreboard: headers of complete draws not yet written back
  bit pending_valid [PENDING];
  logic [TILE_INDEX_W-1:0] pending_tile [PENDING];
  logic [HDR_W-1:0] pending_header [PENDING];
  int pending_order [PENDING];
  int headers_made = 0;
  int lines_seen = 0;
  int writeback_beat = 0;
  logic [HDR_LINE_W-1:0] writeback_line = '0;
  logic [3:0] writeback_strobes = '0;
  bit flush_window = 1'b0;
  logic [HDR_W-1:0] writeback_data [4];

  // header output bits that changed from one taken beat to the next
  localparam int HDR_PAYLOAD_W = HDR_W + HDR_ADDR_W + 2;
  bit hdr_watch = 1'b0;
  int hdr_watched = 0;
  logic [HDR_PAYLOAD_W-1:0] hdr_previous = '0;
  logic [HDR_PAYLOAD_W-1:0] hdr_changed = '0;

  // every line written back, and the last header seen for each tile
  logic [HDR_LINE_W-1:0] log_line [LOG];
  logic [3:0] log_strobes [LOG];
  logic [HDR_W-1:0] log_data [LOG][4];
  int log_count = 0;
  logic [HDR_W-1:0] written_header [logic [TILE_INDEX_W-1:0]];
  logic [HDR_W-1:0] dropped_header [PENDING];
  int dropped_count = 0;

  // stream stability
  bit body_was_waiting [LANES];
  logic [BEAT_W + BODY_ADDR_W + WORDS_PER_BEAT:0] body_was_payload [LANES];
  bit hdr_was_waiting = 1'b0;
  logic [HDR_W + HDR_ADDR_W + 1:0] hdr_was_payload = '0;

  // core-domain state seen by the checks
  int core_cycle = 0;
  int core_reset_edges = 0;
  bit lanes_closed = 1'b1;
  bit core_was_in_reset = 1'b1;
  int release_cycle = 0;
  bit drop_lost_beats = 1'b0;
  bit core_quiet = 1'b0;

  // drain: the cycle from which every lane's ready stayed low
  int ready_low_since [LANES];
  int drain_cycle = -1;
  bit drain_quiet = 1'b0;
  string drain_note = "";
  bit quiet_last = 1'b0;
  string quiet_last_note = "";
  logic core_off_req_last = 1'b0;

  // drain reopen: a dip of every ready while a sleep is requested
  bit dip_watch = 1'b0;
  int dip_low = 0;
  int dips = 0;
  logic [3:0] taken_history = '0;
  logic [4:0] dip_cause = '0;

  // drain timing probe: a lane's last body beat held back, then released at a known cycle
  localparam int DRAIN_TO_FALL = 4;
  localparam int DIP_CYCLES = 4;
  localparam int PROBE_IDLE = 0;
  localparam int PROBE_HOLD = 1;
  localparam int PROBE_RELEASED = 2;
  localparam int PROBE_CLOSED = 3;
  bit hold_last [LANES];
  int offer_from [LANES];
  bit probe_go = 1'b0;
  int probe_phase = PROBE_IDLE;
  int probe_lane = 0;
  int probe_quad_lane = -1;
  int probe_offset = 0;
  int probe_release = -1;
  int probe_fall = -1;
  int probe_guard = -1;

  // register-domain state seen by the checks
  int reg_reset_edges = 0;
  int core_reset_reg_edges = 0;
  bit good_low_seen = 1'b0;
  bit power_checks = 1'b0;
  bit freeze_power = 1'b0;
  bit hold_sleep_ack = 1'b0;
  bit cancel_watch = 1'b0;
  logic frozen_off_req = 1'b0;
  logic frozen_sleep_ack = 1'b0;
  logic last_ack = 1'b0;
  logic [REG_DATA_W-1:0] last_rdata = '0;
  logic last_sleep_ack = 1'b0;
  logic last_off_req = 1'b0;
  bit off_good_low = 1'b0;
  bit off_core_reset = 1'b0;

  // power sequencing settings, mirrored from the registers
  int settle_cycles = 256;
  int hold_cycles = 16;
  int stagger_cycles = 32;

  // report a failure and stop after a few
  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL core cycle %0d (%0t): %s", core_cycle, $realtime, message);
    if (errors >= max_errors) begin
      $display("BENCH FAIL: stopping after %0d errors", errors);
      $finish;
    end
  endtask

  // stop at once when a run cannot go on
  task automatic abort(input string message);
    fail(message);
    $display("BENCH FAIL");
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // draws and quad orders

  // new draw of a tile, subblocks from a family; the pixels are made when first needed
  function automatic int new_draw(input int lane, input logic [TILE_INDEX_W-1:0] tile, input family_t family);
    int draw;
    if (draw_count >= DRAWS) begin
      $display("BENCH FAIL: bench draw table full");
      $finish;
    end
    draw = draw_count;
    draw_count++;
    draw_tile[draw] = tile;
    draw_lane[draw] = lane;
    draw_family[draw] = family;
    draw_made[draw] = 1'b0;
    draw_present[draw] = '0;
    draw_received[draw] = 0;
    draw_next_sub[draw] = 0;
    draw_next_beat[draw] = 0;
    draw_offset[draw] = 0;
    draw_lost[draw] = 1'b0;
    draw_copy[draw] = -1;
    draw_doubled[draw] = '0;
    draw_waiting[draw] = 1'b0;
    draw_header[draw] = '0;
    return draw;
  endfunction

  // pixels of a draw
  function automatic void make_draw(input int draw);
    if (!draw_made[draw]) begin
      draw_quads[draw] = tile_quads(draw_family[draw]);
      draw_made[draw] = 1'b1;
    end
  endfunction

  // queue quads of a draw, from position first to last of its order
  task automatic push_quads(input int draw, input int quads_in_order [64], input int first, input int last);
    int lane;
    lane = draw_lane[draw];
    for (int k = first; k <= last; k++) begin
      queue_draw[lane][queue_head[lane] % QUEUE] = draw;
      queue_quad[lane][queue_head[lane] % QUEUE] = quads_in_order[k];
      queue_copy[lane][queue_head[lane] % QUEUE] = 1'b0;
      queue_head[lane]++;
    end
  endtask

  // queue second copies of quads already queued, from position first to last of an order
  task automatic push_copies(input int draw, input int quads_in_order [64], input int first, input int last);
    int lane;
    lane = draw_lane[draw];
    if (draw_copy[draw] < 0) abort("bench: copies of a draw without second pixels");
    for (int k = first; k <= last; k++) begin
      queue_draw[lane][queue_head[lane] % QUEUE] = draw;
      queue_quad[lane][queue_head[lane] % QUEUE] = quads_in_order[k];
      queue_copy[lane][queue_head[lane] % QUEUE] = 1'b1;
      queue_head[lane]++;
    end
  endtask

  // queue a whole draw
  task automatic push_draw(input int draw, input order_t order);
    int quads_in_order [64];
    quad_order(order, quads_in_order);
    push_quads(draw, quads_in_order, 0, 63);
  endtask

  // queue the rest of two draws of one lane, alternating by subblock or at random by quad
  task automatic push_merge(input int first, input int first_order [64], input int first_from,
                            input int second, input int second_order [64], input int second_from,
                            input bit by_subblock);
    int next [2];
    int pick;
    int step;
    next[0] = first_from;
    next[1] = second_from;
    step = by_subblock ? 4 : 1;
    pick = 0;
    while (next[0] < 64 || next[1] < 64) begin
      if (!by_subblock) pick = $urandom_range(0, 1);
      if (next[pick] >= 64) pick = 1 - pick;
      if (pick == 0) push_quads(first, first_order, next[0], next[0] + step - 1);
      else push_quads(second, second_order, next[1], next[1] + step - 1);
      next[pick] += step;
      if (by_subblock) pick = 1 - pick;
    end
  endtask

  // queue two whole draws of one lane interleaved
  task automatic push_pair(input int first, input int second, input bit by_subblock);
    int first_order [64];
    int second_order [64];
    quad_order(by_subblock ? ORDER_SUBBLOCK : ORDER_RANDOM, first_order);
    quad_order(by_subblock ? ORDER_SUBBLOCK : ORDER_RANDOM, second_order);
    push_merge(first, first_order, 0, second, second_order, 0, by_subblock);
  endtask

  // tile index of tile x, y
  function automatic logic [TILE_INDEX_W-1:0] tile_at(input int x, input int y);
    return {TILE_COORD_W'(y), TILE_COORD_W'(x)};
  endfunction

  // ---------------------------------------------------------------------------
  // scoreboard updates

  // a quad was taken on a lane
  task automatic accept_quad(input int lane);
    int draw;
    int quad;
    bit copy;
    int sub;
    int size;
    logic [511:0] quads;
    logic [511:0] words;
    draw = queue_draw[lane][queue_tail[lane] % QUEUE];
    quad = queue_quad[lane][queue_tail[lane] % QUEUE];
    copy = queue_copy[lane][queue_tail[lane] % QUEUE];
    queue_tail[lane]++;
    accepted[lane]++;

    // a duplicate adds nothing to the count, and its subblock may be encoded from either copy
    if (copy) begin
      if (!draw_present[draw][quad]) abort("bench: a copy sent before its quad");
      draw_doubled[draw][quad] = 1'b1;
      return;
    end

    // a draw starts with its first quad
    if (draw_received[draw] == 0) begin
      for (int s = 0; s < 16; s++) draw_size[draw][s] = -1;
      if (active_count[lane] >= ACTIVE) abort("bench active list full");
      active_draw[lane][active_count[lane]] = draw;
      active_count[lane]++;
    end
    draw_present[draw][quad] = 1'b1;
    draw_received[draw]++;

    // a complete subblock is encoded at once
    sub = 4 * ((quad / 8) / 2) + (quad % 8) / 2;
    if (draw_present[draw][raster_quad(sub, 0)] && draw_present[draw][raster_quad(sub, 1)]
        && draw_present[draw][raster_quad(sub, 2)] && draw_present[draw][raster_quad(sub, 3)]) begin
      quads = subblock_quads(draw_quads[draw], sub);
      encode_subblock(quads, size, words);
      draw_size[draw][sub] = size;
      draw_words[draw][sub] = words;
    end

    // a complete draw leaves a header
    if (draw_received[draw] == 64) add_header(draw);
  endtask

  // header of a complete draw
  task automatic add_header(input int draw);
    logic [95:0] sizes;
    int free;
    for (int s = 0; s < 16; s++) sizes[6 * s +: 6] = 6'(draw_size[draw][s]);
    free = -1;
    for (int p = 0; p < PENDING; p++) begin
      if (free < 0 && !pending_valid[p]) free = p;
    end
    if (free < 0) abort("bench header list full");
    pending_valid[free] = 1'b1;
    pending_tile[free] = draw_tile[draw];
    pending_header[free] = tile_header(draw_tile[draw], sizes);
    draw_header[draw] = pending_header[free];
    pending_order[free] = headers_made;
    headers_made++;
  endtask

  // expected beat b of the next subblock of a draw
  function automatic bit expected_beat(input int draw, output logic [BEAT_W + BODY_ADDR_W + WORDS_PER_BEAT:0] beat);
    int sub;
    int size;
    logic [BEAT_W-1:0] data;
    logic [WORDS_PER_BEAT-1:0] strobe;
    sub = draw_next_sub[draw];
    beat = '0;
    if (sub >= 16) return 1'b0;
    size = draw_size[draw][sub];
    if (size < 0) return 1'b0;
    subblock_beat(draw_words[draw][sub], size, draw_next_beat[draw], data, strobe);
    beat = {draw_tile[draw], 6'(draw_offset[draw] + draw_next_beat[draw]), strobe,
            sub == 15 && draw_next_beat[draw] == beat_count(size) - 1, data};
    return 1'b1;
  endfunction

  // A raw beat carries one quad, so where that quad was sent twice the beat
  // may hold the second copy instead, but never a mix of the two
  function automatic bit copy_beat(input int draw, input logic [BEAT_W + BODY_ADDR_W + WORDS_PER_BEAT:0] beat,
                                   input logic [BEAT_W + BODY_ADDR_W + WORDS_PER_BEAT:0] seen);
    int sub;
    int quad;
    sub = draw_next_sub[draw];
    if (draw_copy[draw] < 0 || sub >= 16 || draw_size[draw][sub] != 32) return 1'b0;
    quad = raster_quad(sub, draw_next_beat[draw]);
    if (!draw_doubled[draw][quad]) return 1'b0;
    return seen == {beat[BEAT_W +: BODY_ADDR_W + WORDS_PER_BEAT + 1], copy_quads[draw_copy[draw]][BEAT_W * quad +: BEAT_W]};
  endfunction

  // a body beat was taken on a lane
  task automatic take_body(input int lane);
    logic [BEAT_W + BODY_ADDR_W + WORDS_PER_BEAT:0] seen;
    logic [BEAT_W + BODY_ADDR_W + WORDS_PER_BEAT:0] beat;
    int found;
    int draw;
    int index;
    int size;
    seen = {body_addr[lane], body_strobe[lane], body_last[lane], body_data[lane]};
    found = -1;
    for (int a = 0; a < active_count[lane]; a++) begin
      draw = active_draw[lane][a];
      if (found < 0 && (lane_mid[lane] < 0 || lane_mid[lane] == draw)) begin
        if (expected_beat(draw, beat) && beat == seen) begin
          found = draw;
          index = a;
        end else if (expected_beat(draw, beat) && copy_beat(draw, beat, seen)) begin
          found = draw;
          index = a;
          copy_beats++;
        end
      end
    end
    beats_taken[lane]++;
    if (found < 0) begin
      for (int a = 0; a < active_count[lane]; a++) begin
        draw = active_draw[lane][a];
        if (draw_lost[draw] && draw_tile[draw] == body_addr[lane][BODY_ADDR_W-1:6] && drop_lost_beats) return;
      end
      fail($sformatf("lane %0d body beat addr %h strobe %h last %0d data %h matches no tile in order",
                     lane, body_addr[lane], body_strobe[lane], body_last[lane], body_data[lane]));
      for (int a = 0; a < active_count[lane]; a++) begin
        draw = active_draw[lane][a];
        if (expected_beat(draw, beat)) begin
          $display("  expected for tile %h: addr %h strobe %h last %0d data %h", draw_tile[draw],
                   beat[BEAT_W + WORDS_PER_BEAT + 1 +: BODY_ADDR_W], beat[BEAT_W + 1 +: WORDS_PER_BEAT],
                   beat[BEAT_W], beat[BEAT_W-1:0]);
        end else begin
          $display("  tile %h: subblock %0d not complete", draw_tile[draw], draw_next_sub[draw]);
        end
      end
      return;
    end

    // a tile drawn again follows the whole body of its earlier drawing
    for (int a = 0; a < index; a++) begin
      draw = active_draw[lane][a];
      if (draw_tile[draw] == draw_tile[found]) begin
        fail($sformatf("lane %0d beat %0d of a later drawing of tile %h before the earlier drawing finished (at its subblock %0d)",
                       lane, draw_offset[found] + draw_next_beat[found], draw_tile[found], draw_next_sub[draw]));
      end
    end

    // a tile that waited for a slot starts only after one of the two tiles before it was replayed in full
    if (draw_waiting[found] && draw_next_sub[found] == 0 && draw_next_beat[found] == 0) begin
      if (draw_next_sub[draw_blocker[found][0]] < 16 && draw_next_sub[draw_blocker[found][1]] < 16) begin
        fail($sformatf("lane %0d first beat of tile %h, which waited for a slot, while tiles %h and %h are at subblocks %0d and %0d",
                       lane, draw_tile[found], draw_tile[draw_blocker[found][0]], draw_tile[draw_blocker[found][1]],
                       draw_next_sub[draw_blocker[found][0]], draw_next_sub[draw_blocker[found][1]]));
      end else begin
        $display("core cycle %0d: lane %0d first beat of tile %h, which waited for a slot, after a whole tile before it",
                 core_cycle, lane, draw_tile[found]);
      end
    end

    // advance the draw, which keeps the lane until its subblock ends
    size = draw_size[found][draw_next_sub[found]];
    draw_next_beat[found]++;
    lane_mid[lane] = found;
    if (draw_next_beat[found] == beat_count(size)) begin
      draw_offset[found] += beat_count(size);
      draw_next_beat[found] = 0;
      draw_next_sub[found]++;
      lane_mid[lane] = -1;
    end
    if (draw_next_sub[found] == 16) begin
      for (int a = index; a < active_count[lane] - 1; a++) active_draw[lane][a] = active_draw[lane][a + 1];
      active_count[lane]--;
    end
  endtask

  // one beat of a header write-back
  task automatic take_header_beat();
    logic [TILE_INDEX_W-1:0] tile;
    logic [HDR_LINE_W-1:0] line;
    int beat;
    int found;
    bit justified;
    line = hdr_addr[HDR_ADDR_W-1:2];
    beat = int'(hdr_addr[1:0]);
    tile = {line, 2'(beat)};
    if (beat != writeback_beat) fail($sformatf("header beat %0d where beat %0d was due", beat, writeback_beat));
    if (beat != 0 && line != writeback_line) fail("header line changed within a write-back");
    if (hdr_last != (beat == 3)) fail($sformatf("hdr_last %0d on beat %0d", hdr_last, beat));
    if (beat == 0) begin
      writeback_line = line;
      writeback_strobes = '0;
    end
    writeback_beat = (beat + 1) % 4;
    writeback_data[beat] = hdr_data;

    // a strobed beat holds the header of a finished draw
    if (hdr_strobe) begin
      writeback_strobes[beat] = 1'b1;
      found = -1;
      for (int p = 0; p < PENDING; p++) begin
        if (found < 0 && pending_valid[p] && pending_tile[p] == tile && pending_header[p] == hdr_data) found = p;
      end
      written_header[tile] = hdr_data;
      for (int d = 0; d < dropped_count; d++) begin
        if (found < 0 && dropped_header[d] == hdr_data) found = -2 - d;
      end
      if (found <= -2) begin
        fail($sformatf("header of tile %h finished before the core reset was written back after it", tile));
      end else if (found < 0) begin
        fail($sformatf("header of tile %h written back with data %h, which matches no finished tile", tile, hdr_data));
        for (int p = 0; p < PENDING; p++) begin
          if (pending_valid[p] && pending_tile[p] == tile) $display("  finished: %h", pending_header[p]);
        end
      end else begin
        pending_valid[found] = 1'b0;

        // an older header of the same tile was overwritten in the line
        for (int p = 0; p < PENDING; p++) begin
          if (pending_valid[p] && pending_tile[p] == tile && pending_order[p] < pending_order[found]) pending_valid[p] = 1'b0;
        end
      end
    end else if (hdr_data != '0) begin
      fail($sformatf("header beat %0d of line %h without strobe carries data", beat, line));
    end

    // a partial line leaves only on a flush or when another tag takes its set
    if (beat == 3) begin
      lines_seen++;
      log_line[log_count % LOG] = line;
      log_strobes[log_count % LOG] = writeback_strobes;
      for (int b = 0; b < 4; b++) log_data[log_count % LOG][b] = writeback_data[b];
      log_count++;
      if (writeback_strobes != 4'hf && !flush_window) begin
        justified = 1'b0;
        for (int p = 0; p < PENDING; p++) begin
          if (pending_valid[p] && pending_tile[p][7:2] == line[5:0] && pending_tile[p][23:8] != line[21:6]) begin
            justified = 1'b1;
          end
        end
        if (!justified) fail($sformatf("partial line %h (strobes %b) written back with no flush or eviction", line, writeback_strobes));
      end
      if (writeback_strobes == 4'h0) fail($sformatf("line %h written back with no header", line));
    end
  endtask

  // forget everything the top held, as a core reset does
  task automatic core_reset_scoreboard();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int a = 0; a < active_count[lane]; a++) draw_lost[active_draw[lane][a]] = 1'b1;
      active_count[lane] = 0;
      lane_mid[lane] = -1;
      queue_tail[lane] = queue_head[lane];
      body_was_waiting[lane] = 1'b0;
    end
    dropped_count = 0;
    for (int p = 0; p < PENDING; p++) begin
      if (pending_valid[p]) begin
        dropped_header[dropped_count] = pending_header[p];
        dropped_count++;
      end
      pending_valid[p] = 1'b0;
    end
    hdr_was_waiting = 1'b0;
    writeback_beat = 0;
    headers_made = 0;
    lines_seen = 0;
    flush_window = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // core-domain checks and drivers

  // Ports must be low from the fourth core edge after rst_core_n falls. A check
  // at edge n sees the cycle that ends there, so the rule is judged from the
  // fifth edge on.
  localparam int RESET_GRACE = 4;

  // judge the drain once pwr_off_req rises
  task automatic check_drain();
    bit same;
    same = 1'b1;
    for (int lane = 1; lane < LANES; lane++) begin
      if (ready_low_since[lane] != ready_low_since[0]) same = 1'b0;
    end
    if (!same) begin
      fail("pwr_off_req rose after the lanes closed in different cycles");
      for (int lane = 0; lane < LANES; lane++) begin
        $display("  lane %0d: quad_ready low since cycle %0d", lane, ready_low_since[lane]);
      end
    end else if (ready_low_since[0] < 0) begin
      fail("pwr_off_req rose with quad_ready high");
    end else if (drain_cycle != ready_low_since[0] || !drain_quiet) begin
      fail($sformatf("every lane closed from cycle %0d, but in cycle %0d %s", ready_low_since[0], ready_low_since[0] - 1,
                     drain_cycle != ready_low_since[0] ? "the bench saw no common fall" : drain_note));
    end else begin
      $display("core cycle %0d: pwr_off_req rose, every lane closed from cycle %0d", core_cycle, drain_cycle);
    end
  endtask

  // body beats still due from the tiles open on a lane, or a large number while one is incomplete
  function automatic int body_left(input int lane);
    int left;
    int draw;
    left = 0;
    for (int a = 0; a < active_count[lane]; a++) begin
      draw = active_draw[lane][a];
      if (draw_received[draw] != 64) return 1 << 20;
      for (int s = draw_next_sub[draw]; s < 16; s++) left += beat_count(draw_size[draw][s]);
      left -= draw_next_beat[draw];
    end
    return left;
  endfunction

  // lanes whose quad_ready is at a level, for messages
  function automatic string ready_lanes(input bit level);
    string lanes;
    lanes = "";
    for (int lane = 0; lane < LANES; lane++) begin
      if (quad_ready[lane] == level) lanes = {lanes, $sformatf(" %0d", lane)};
    end
    return lanes;
  endfunction

  // The held beat is taken at the end of cycle probe_release, so the drain
  // condition first holds in the cycle after it, and every ready must be low
  // from exactly DRAIN_TO_FALL cycles later.
  task automatic probe_step();
    bit all_high;
    bit all_low;
    int quad_cycle;
    all_high = 1'b1;
    all_low = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (quad_ready[lane]) all_low = 1'b0;
      else all_high = 1'b0;
    end
    quad_cycle = probe_fall - probe_offset;
    case (probe_phase)

      // beat held, sleep requested: every lane stays open
      PROBE_HOLD: begin
        if (!all_high) begin
          fail($sformatf("lanes%s closed while lane %0d still held its last body beat", ready_lanes(1'b0), probe_lane));
          probe_phase = PROBE_IDLE;
        end else if (probe_go) begin
          if (!body_valid[probe_lane] || body_left(probe_lane) != 1) abort($sformatf("stimulus: no last body beat held on lane %0d", probe_lane));
          hold_last[probe_lane] = 1'b0;
          body_ready[probe_lane] <= 1'b1;
          probe_release = core_cycle + 1;
          probe_fall = probe_release + 1 + DRAIN_TO_FALL;
          if (probe_quad_lane >= 0) offer_from[probe_quad_lane] = probe_fall - probe_offset;
          probe_go = 1'b0;
          probe_phase = PROBE_RELEASED;
        end
      end

      PROBE_RELEASED: begin

        // check the stimulus: the held beat was the last work anywhere
        if (core_cycle == probe_release) begin
          if (!(body_valid[probe_lane] && body_ready[probe_lane]) || body_left(probe_lane) != 0) begin
            abort($sformatf("stimulus: lane %0d's last body beat not taken in cycle %0d", probe_lane, probe_release));
          end
          for (int lane = 0; lane < LANES; lane++) begin
            if (active_count[lane] != 0 || (queue_tail[lane] != queue_head[lane] && lane != probe_quad_lane)) begin
              abort($sformatf("stimulus: lane %0d still busy when lane %0d's last beat was taken", lane, probe_lane));
            end
          end
          $display("core cycle %0d: lane %0d's last body beat taken, drain condition from cycle %0d, every ready due low in cycle %0d",
                   core_cycle, probe_lane, probe_release + 1, probe_fall);
        end

        // the quad is first offered exactly probe_offset cycles before the fall
        if (probe_quad_lane >= 0 && core_cycle < quad_cycle && quad_valid[probe_quad_lane]) begin
          abort($sformatf("stimulus: lane %0d offered its quad before cycle %0d", probe_quad_lane, quad_cycle));
        end
        if (probe_quad_lane >= 0 && core_cycle == quad_cycle) begin
          if (!quad_valid[probe_quad_lane]) abort($sformatf("stimulus: lane %0d offered no quad in cycle %0d", probe_quad_lane, quad_cycle));
          if (probe_offset > 0 && !quad_ready[probe_quad_lane]) begin
            fail($sformatf("lane %0d refused a quad %0d cycles before the fall was due", probe_quad_lane, probe_offset));
          end else if (probe_offset == 0 && quad_ready[probe_quad_lane]) begin
            fail($sformatf("lane %0d took a quad first offered in the cycle the fall was due", probe_quad_lane));
          end
        end

        // every ready high up to the fall and low in it
        if (core_cycle < probe_fall && !all_high) begin
          fail($sformatf("lanes%s closed in cycle %0d, %0d cycles after the drain condition held, not %0d", ready_lanes(1'b0),
                         core_cycle, core_cycle - probe_release - 1, DRAIN_TO_FALL));
          probe_phase = PROBE_IDLE;
        end else if (core_cycle == probe_fall) begin
          if (!all_low) begin
            fail($sformatf("lanes%s still open in cycle %0d, %0d cycles after the drain condition held", ready_lanes(1'b1),
                           core_cycle, DRAIN_TO_FALL));
            probe_phase = PROBE_IDLE;
          end else begin
            $display("core cycle %0d: every quad_ready fell together, %0d cycles after the drain condition", core_cycle,
                     DRAIN_TO_FALL);
            probe_phase = PROBE_CLOSED;
          end
        end
      end

      PROBE_CLOSED: begin
        // a quad taken before the fall reopens every lane after exactly DIP_CYCLES low
        if (probe_quad_lane >= 0 && probe_offset > 0) begin
          if (core_cycle < probe_fall + DIP_CYCLES && !all_low) begin
            fail($sformatf("lanes%s reopened after %0d cycles low, not %0d", ready_lanes(1'b1), core_cycle - probe_fall, DIP_CYCLES));
            probe_phase = PROBE_IDLE;
          end else if (core_cycle == probe_fall + DIP_CYCLES) begin
            if (!all_high) begin
              fail($sformatf("lanes%s still closed %0d cycles after the fall, with a quad taken %0d cycles before it",
                             ready_lanes(1'b0), DIP_CYCLES, probe_offset));
            end else begin
              $display("core cycle %0d: every quad_ready back after %0d cycles low, quad taken %0d cycles before the fall",
                       core_cycle, DIP_CYCLES, probe_offset);
            end
            probe_phase = PROBE_IDLE;
          end

        // otherwise the lanes stay closed until the run ends the watch after the acknowledge
        end else if (!all_low) begin
          fail($sformatf("lanes%s reopened in cycle %0d, %0d cycles after a drain with no quad taken", ready_lanes(1'b1),
                         core_cycle, core_cycle - probe_fall));
          probe_phase = PROBE_IDLE;
        end
      end

      default: ;
    endcase
  endtask

  always @(posedge clk_core) begin
    bit in_reset;
    bit waiting;
    bit opened;
    bit quiet;
    bit all_fell;
    bit all_low;
    bit any_valid;
    bit any_taken;
    string note;
    logic [BEAT_W + BODY_ADDR_W + WORDS_PER_BEAT:0] payload;
    core_cycle++;
    in_reset = !rst_core_n;
    if (in_reset) core_reset_edges++;
    else core_reset_edges = 0;

    // functional runs only: scan ports idle
    if (scan_en !== 1'b0 || test_mode !== 1'b0) fail($sformatf("scan_en %b test_mode %b in a functional run", scan_en, test_mode));

    // quiet from the fourth edge of a core reset until the lanes open again
    if (in_reset && core_reset_edges > RESET_GRACE) core_quiet = 1'b1;
    if (core_quiet && !in_reset) begin
      opened = 1'b0;
      for (int lane = 0; lane < LANES; lane++) opened |= quad_ready[lane];
      if (opened) core_quiet = 1'b0;
    end
    if (core_quiet) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (quad_ready[lane]) fail($sformatf("lane %0d quad_ready high in core reset", lane));
        if (body_valid[lane]) fail($sformatf("lane %0d body_valid high after a core reset, before the lanes opened", lane));
      end
      if (hdr_valid) fail("hdr_valid high after a core reset, before the lanes opened");
    end

    for (int lane = 0; lane < LANES; lane++) begin

      // quads: no transfer in reset, while closed or while the rail is off
      if (quad_valid[lane] && quad_ready[lane]) begin
        if (in_reset && core_reset_edges > RESET_GRACE) fail($sformatf("lane %0d quad accepted during core reset", lane));
        else if (lanes_closed && !in_reset) fail($sformatf("lane %0d quad accepted while the lanes must be closed", lane));
        else if (pwr_off_req && power_checks) fail($sformatf("lane %0d quad accepted while pwr_off_req is high", lane));
        else if (!in_reset) begin

          // a third tile fills the input register, the port register and its skid entry, then waits
          if (third_waiting[lane]) begin
            if (third_accepted[lane] >= PORT_DEPTH) begin
              fail($sformatf("lane %0d took a quad of tile %h while both slots are in use, beyond the %0d that its input register, port register and skid entry hold",
                             lane, quad_pos[lane][POS_W-1:6], PORT_DEPTH));
            end
            third_accepted[lane]++;
          end
          accept_quad(lane);
        end
      end
      if (quad_valid[lane] && !quad_ready[lane] && !in_reset) stall_cycles[lane]++;
      if (quad_ready[lane] && pwr_off_req && power_checks && !in_reset) begin
        fail($sformatf("lane %0d quad_ready high with pwr_off_req high", lane));
      end

      // next quad, held until taken; junk is offered during a reset and dropped after it
      if (in_reset) begin
        quad_valid[lane] <= core_reset_edges >= RESET_GRACE;
        quad_data[lane] <= {4{$urandom}};
        quad_pos[lane] <= POS_W'($urandom);
      end else if (!(quad_valid[lane] && !quad_ready[lane]) || core_was_in_reset) begin
        if (queue_tail[lane] != queue_head[lane] && core_cycle + 1 >= offer_from[lane]
            && int'($urandom_range(0, 99)) < valid_percent[lane]) begin
          make_draw(queue_draw[lane][queue_tail[lane] % QUEUE]);
          quad_valid[lane] <= 1'b1;
          if (queue_copy[lane][queue_tail[lane] % QUEUE]) begin
            quad_data[lane] <= copy_quads[draw_copy[queue_draw[lane][queue_tail[lane] % QUEUE]]][BEAT_W * queue_quad[lane][queue_tail[lane] % QUEUE] +: BEAT_W];
          end else begin
            quad_data[lane] <= draw_quads[queue_draw[lane][queue_tail[lane] % QUEUE]][BEAT_W * queue_quad[lane][queue_tail[lane] % QUEUE] +: BEAT_W];
          end
          quad_pos[lane] <= {draw_tile[queue_draw[lane][queue_tail[lane] % QUEUE]],
                             3'(queue_quad[lane][queue_tail[lane] % QUEUE] / 8),
                             3'(queue_quad[lane][queue_tail[lane] % QUEUE] % 8)};
        end else begin
          quad_valid[lane] <= 1'b0;
        end
      end

      // bodies: no beat asleep, payload held until taken
      payload = {body_addr[lane], body_strobe[lane], body_last[lane], body_data[lane]};
      if (in_reset) begin
        body_was_waiting[lane] = 1'b0;
      end else begin
        if (body_valid[lane] && pwr_off_req && power_checks) fail($sformatf("lane %0d body_valid with pwr_off_req high", lane));
        if (body_was_waiting[lane]) begin
          if (!body_valid[lane]) fail($sformatf("lane %0d body_valid dropped before the beat was taken", lane));
          else if (payload != body_was_payload[lane]) fail($sformatf("lane %0d body payload changed before it was taken", lane));
        end
        if (body_valid[lane] && body_ready[lane]) take_body(lane);
        body_was_waiting[lane] = body_valid[lane] && !body_ready[lane];
        body_was_payload[lane] = payload;
      end
      body_ready[lane] <= int'($urandom_range(0, 99)) < ready_percent[lane];
      if (hold_last[lane] && body_left(lane) <= 1) body_ready[lane] <= 1'b0;
    end

    // header lines: payload held until taken
    if (in_reset) begin
      hdr_was_waiting = 1'b0;
    end else begin
      if (hdr_was_waiting) begin
        if (!hdr_valid) fail("hdr_valid dropped before the beat was taken");
        else if ({hdr_addr, hdr_strobe, hdr_last, hdr_data} != hdr_was_payload) fail("header payload changed before it was taken");
      end
      if (hdr_valid && hdr_ready) begin
        take_header_beat();
        if (hdr_watch && hdr_watched > 0) hdr_changed |= {hdr_data, hdr_addr, hdr_strobe, hdr_last} ^ hdr_previous;
        if (hdr_watch) hdr_watched++;
        hdr_previous = {hdr_data, hdr_addr, hdr_strobe, hdr_last};
      end
      hdr_was_waiting = hdr_valid && !hdr_ready;
      hdr_was_payload = {hdr_addr, hdr_strobe, hdr_last, hdr_data};
    end
    hdr_ready <= int'($urandom_range(0, 99)) < hdr_ready_percent;
    core_was_in_reset = in_reset;

    // drain: note this cycle's state and whether every lane's ready fell at once
    quiet = 1'b1;
    note = "";
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (quad_valid[lane]) begin
        quiet = 1'b0;
        note = $sformatf("lane %0d offered a quad of tile %h", lane, quad_pos[lane][POS_W-1:6]);
      end else if (active_count[lane] != 0) begin
        quiet = 1'b0;
        note = $sformatf("lane %0d still had tile %h open or its body beats out", lane, draw_tile[active_draw[lane][0]]);
      end
    end
    all_fell = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (quad_ready[lane]) ready_low_since[lane] = -1;
      else if (ready_low_since[lane] < 0) ready_low_since[lane] = core_cycle;
      if (ready_low_since[lane] != core_cycle) all_fell = 1'b0;
    end
    if (all_fell) begin
      drain_cycle = core_cycle;
      drain_quiet = quiet_last;
      drain_note = quiet_last_note;
    end
    quiet_last = quiet;
    quiet_last_note = note;
    if (power_checks && !in_reset && pwr_off_req && !core_off_req_last && pwr_sleep_req) check_drain();
    core_off_req_last = pwr_off_req;

    // A quad taken around the close cancels the drain, and every ready comes
    // back after exactly four cycles low. The cause is kept as the quads taken
    // in the four cycles before the fall and a quad offered in the first
    // cycle with every ready low.
    if (dip_watch && !in_reset) begin
      any_valid = 1'b0;
      any_taken = 1'b0;
      all_low = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        any_valid |= quad_valid[lane];
        any_taken |= quad_valid[lane] && quad_ready[lane];
        if (quad_ready[lane]) all_low = 1'b0;
      end
      if (all_low) begin
        if (dip_low == 0) dip_cause = {taken_history, any_valid};
        if (dip_low >= 0) dip_low++;
        if (dip_low == 5 && dip_cause[4:1] != 4'b0000) begin
          fail($sformatf("quads taken just before every ready fell (%b), but the lanes stayed closed", dip_cause[4:1]));
        end
        if (pwr_off_req && dip_low > 0 && dip_cause != 5'b00000) begin
          $display("core cycle %0d: lanes stayed closed, quads taken before the fall %b, offered in its first cycle %b",
                   core_cycle, dip_cause[4:1], dip_cause[0]);
        end
        if (pwr_off_req) dip_low = -1;
      end else begin
        if (dip_low > 0) begin
          for (int lane = 0; lane < LANES; lane++) begin
            if (!quad_ready[lane]) fail($sformatf("lane %0d stayed closed after the others reopened", lane));
          end
          if (dip_low != 4) fail($sformatf("every ready came back after %0d cycles low, not 4", dip_low));
          if (dip_cause == 5'b00000) fail("the lanes reopened with no quad offered around the close");
          $display("core cycle %0d: lanes reopened after %0d cycles low, quads taken before the fall %b, offered in its first cycle %b",
                   core_cycle, dip_low, dip_cause[4:1], dip_cause[0]);
          dips++;
        end
        dip_low = 0;
      end
      taken_history = {taken_history[2:0], any_taken};
    end

    // drain timing probe, and no power-off before a reopened tile has finished
    if (!in_reset) probe_step();
    if (probe_guard >= 0 && pwr_off_req && draw_next_sub[probe_guard] < 16) begin
      fail($sformatf("pwr_off_req rose while tile %h, taken in the close, was at subblock %0d", draw_tile[probe_guard],
                     draw_next_sub[probe_guard]));
      probe_guard = -1;
    end
  end

  // ---------------------------------------------------------------------------
  // register-domain checks

  always @(posedge clk_reg) begin
    if (!rst_reg_n) reg_reset_edges++;
    else reg_reset_edges = 0;
    if (!rst_core_n) core_reset_reg_edges++;
    else core_reset_reg_edges = 0;

    // register port handshake
    if (reg_reset_edges >= 4 && reg_ack) fail("reg_ack high during register reset");
    if (rst_reg_n && reg_reset_edges == 0) begin
      // An access that the core performed before a core reset is acknowledged
      // as usual, within four reg_clk cycles after rst_core_n falls; this
      // check sees a rise one edge after it happens.
      if (reg_ack && !last_ack && core_reset_reg_edges >= 6) fail("reg_ack rose more than four reg_clk cycles into a core reset");
      if (reg_ack && !last_ack && !reg_req) fail("reg_ack rose without a request");
      if (last_ack && !reg_ack && reg_req) fail("reg_ack dropped before reg_req");
      if (last_ack && reg_ack && reg_rdata != last_rdata) fail("reg_rdata changed while reg_ack was high");
    end

    // power handshake, once the first core reset has reached its synchronizers
    if (!pwr_good) good_low_seen = 1'b1;
    if (power_checks && pwr_sleep_ack && !last_sleep_ack && !good_low_seen) fail("pwr_sleep_ack rose before pwr_good was seen low");
    if (power_checks && pwr_off_req && !last_off_req && !pwr_sleep_req) fail("pwr_off_req rose without pwr_sleep_req");

    // once raised, pwr_off_req holds until pwr_good is seen low, and falls only with pwr_sleep_ack high
    if (pwr_off_req && !last_off_req) begin
      off_good_low = 1'b0;
      off_core_reset = 1'b0;
    end
    if (pwr_off_req && !pwr_good) off_good_low = 1'b1;
    if (!rst_core_n) off_core_reset = 1'b1;
    if (power_checks && last_off_req && !pwr_off_req && !off_core_reset) begin
      if (!off_good_low) fail($sformatf("pwr_off_req fell before pwr_good was seen low (pwr_sleep_req %0d)", pwr_sleep_req));
      else if (!pwr_sleep_ack) fail("pwr_off_req fell while pwr_sleep_ack was low");
    end
    if (power_checks && hold_sleep_ack && !pwr_sleep_ack) fail("pwr_sleep_ack dropped before the lanes opened");
    if (cancel_watch && pwr_off_req) fail("pwr_off_req rose after a sleep request that fell while a tile was open");
    if (freeze_power && (pwr_off_req != frozen_off_req || pwr_sleep_ack != frozen_sleep_ack)) begin
      fail($sformatf("power handshake moved under a register reset: off_req %0d ack %0d", pwr_off_req, pwr_sleep_ack));
    end
    last_ack = reg_ack;
    last_rdata = reg_rdata;
    last_sleep_ack = pwr_sleep_ack;
    last_off_req = pwr_off_req;
  end

  // ---------------------------------------------------------------------------
  // register port server, one access at a time
  //
  // The runs post requests to this process and to the command server below
  // rather than calling timed tasks, because Verilator inlines a timed task at
  // every call site and the run scripts would then take minutes to compile.
  // Inputs driven from these processes change on the falling edge of clk_reg,
  // because flops in a Verilator build see a nonblocking write made after
  // @(posedge) at that same edge.

  bit access_busy = 1'b0;
  bit access_write = 1'b0;
  logic [7:0] access_index = '0;
  logic [31:0] access_wdata = '0;
  logic [31:0] access_rdata = '0;

  initial begin
    int waited;
    forever begin
      wait (access_busy);

      // wait for the previous acknowledge to drop
      waited = 0;
      while (reg_ack) begin
        @(posedge clk_reg);
        if (++waited > REG_TIMEOUT) abort("reg_ack stuck high before a request");
      end

      // request, acknowledge, release, each driven on the falling edge
      @(negedge clk_reg);
      reg_we = access_write;
      reg_addr = access_index;
      reg_wdata = access_wdata;
      reg_req = 1'b1;
      waited = 0;
      do begin
        @(posedge clk_reg);
        if (++waited > REG_TIMEOUT) abort($sformatf("no reg_ack for index %h", access_index));
      end while (!reg_ack);
      access_rdata = reg_rdata;
      @(negedge clk_reg);
      reg_req = 1'b0;
      waited = 0;
      do begin
        @(posedge clk_reg);
        if (++waited > REG_TIMEOUT) abort("reg_ack stuck high after the request dropped");
      end while (reg_ack);
      access_busy = 1'b0;
    end
  end

  task automatic reg_post(input bit write, input logic [7:0] index, input logic [31:0] wdata);
    access_write = write;
    access_index = index;
    access_wdata = wdata;
    access_busy = 1'b1;
  endtask

  task automatic reg_wait(output logic [31:0] rdata);
    wait (!access_busy);
    rdata = access_rdata;
  endtask

  task automatic reg_read(input logic [7:0] index, output logic [31:0] rdata);
    reg_post(1'b0, index, '0);
    reg_wait(rdata);
  endtask

  task automatic reg_write(input logic [7:0] index, input logic [31:0] wdata);
    logic [31:0] unused;
    reg_post(1'b1, index, wdata);
    reg_wait(unused);
  endtask

  task automatic reg_expect(input logic [7:0] index, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;
    reg_read(index, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h under mask %h", index, value, expected, mask));
    end
  endtask

  // ---------------------------------------------------------------------------
  // command server for everything else that waits

  typedef enum int {
    OP_CORE_CYCLES,
    OP_REG_CYCLES,
    OP_REG_FALL,
    OP_DRAIN,
    OP_WAIT_ACCEPTED,
    OP_WAIT_RECEIVED,
    OP_WAIT_OFF_REQ,
    OP_WAIT_SLEEP_ACK,
    OP_EXPECT_OPEN,
    OP_CORE_RESET
  } operation_t;

  bit command_busy = 1'b0;
  operation_t command_op = OP_CORE_CYCLES;
  int command_a = 0;
  int command_b = 0;
  string command_text = "";

  initial begin
    int start;
    int waited;
    int lower;
    int opened;
    forever begin
      wait (command_busy);
      case (command_op)
        OP_CORE_CYCLES: repeat (command_a) @(posedge clk_core);
        OP_REG_CYCLES: repeat (command_a) @(posedge clk_reg);
        OP_REG_FALL: @(negedge clk_reg);

        // every queued quad in and every body out
        OP_DRAIN: begin
          start = core_cycle;
          while (!lanes_empty()) begin
            @(posedge clk_core);
            if (core_cycle - start > command_a) begin
              for (int lane = 0; lane < LANES; lane++) begin
                $display("  lane %0d: %0d quads queued, %0d tiles open, ready %0d valid %0d", lane,
                         queue_head[lane] - queue_tail[lane], active_count[lane], quad_ready[lane], quad_valid[lane]);
              end
              abort($sformatf("%s not done after %0d cycles", command_text, command_a));
            end
          end
          $display("core cycle %0d: %s done, %0d headers made", core_cycle, command_text, headers_made);
        end

        OP_WAIT_ACCEPTED: begin
          start = core_cycle;
          while (total_accepted() < command_a) begin
            @(posedge clk_core);
            if (core_cycle - start > 20000) abort("quads not accepted");
          end
        end

        OP_WAIT_RECEIVED: begin
          start = core_cycle;
          while (draw_received[command_a] < command_b) begin
            @(posedge clk_core);
            if (core_cycle - start > 20000) abort("quads of a tile not accepted");
          end
        end

        // a power output reaches a level within a number of register cycles
        OP_WAIT_OFF_REQ, OP_WAIT_SLEEP_ACK: begin
          waited = 0;
          while ((command_op == OP_WAIT_OFF_REQ ? pwr_off_req : pwr_sleep_ack) != command_a[0]) begin
            @(posedge clk_reg);
            if (++waited > command_b) abort(command_text);
          end
        end

        // the lanes stay closed for the restart time after an event, then open within a bound
        OP_EXPECT_OPEN: begin
          start = command_a;
          lower = restart_cycles();
          while (core_cycle < start + lower) begin
            @(posedge clk_core);
            for (int lane = 0; lane < LANES; lane++) begin
              if (quad_ready[lane]) begin
                fail($sformatf("lane %0d open %0d cycles after %s, before the %0d-cycle restart",
                               lane, core_cycle - start, command_text, lower));
              end
            end
          end
          lanes_closed = 1'b0;
          opened = -1;
          while (opened < 0) begin
            @(posedge clk_core);
            for (int lane = 0; lane < LANES; lane++) begin
              if (quad_ready[lane] && opened < 0) opened = core_cycle;
            end
            if (core_cycle > start + lower + OPEN_SLACK + 64) begin
              abort($sformatf("lanes still closed %0d cycles after %s", core_cycle - start, command_text));
            end
          end
          $display("core cycle %0d: lanes open %0d cycles after %s (restart %0d)", core_cycle, opened - start,
                   command_text, lower);
          if (opened - start > lower + OPEN_SLACK) begin
            fail($sformatf("lanes opened %0d cycles after %s, bound %0d", opened - start, command_text, lower + OPEN_SLACK));
          end
        end

        // the core reset alone, asserted and released off the clock edges, with new tiles waiting
        OP_CORE_RESET: begin
          #(period_ns * real'($urandom_range(10, 90)) / 100.0);
          rst_core_n = 1'b0;
          lanes_closed = 1'b1;
          repeat (command_a) @(posedge clk_core);
          core_reset_scoreboard();
          settle_cycles = 256;
          hold_cycles = 16;
          stagger_cycles = 32;
          if (command_b != 0) begin
            for (int lane = 0; lane < LANES; lane++) begin
              push_draw(new_draw(lane, tile_at(lane + 16, 100 + draw_count), FAMILY_MIXED), ORDER_RANDOM);
            end
          end
          #(period_ns * real'($urandom_range(10, 90)) / 100.0);
          rst_core_n = 1'b1;
          release_cycle = core_cycle;
          $display("core cycle %0d: core reset released", core_cycle);
        end

        default: abort("unknown command");
      endcase
      command_busy = 1'b0;
    end
  end

  task automatic command(input operation_t operation, input int a, input int b, input string text);
    command_op = operation;
    command_a = a;
    command_b = b;
    command_text = text;
    command_busy = 1'b1;
    wait (!command_busy);
  endtask

  task automatic core_cycles(input int count);
    command(OP_CORE_CYCLES, count, 0, "");
  endtask

  task automatic reg_cycles(input int count);
    command(OP_REG_CYCLES, count, 0, "");
  endtask

  // drive the power handshake between register clock edges
  task automatic set_sleep_req(input bit level);
    command(OP_REG_FALL, 0, 0, "");
    pwr_sleep_req = level;
  endtask

  task automatic set_good(input bit level);
    command(OP_REG_FALL, 0, 0, "");
    pwr_good = level;
  endtask

  task automatic drain(input int limit, input string what);
    command(OP_DRAIN, limit, 0, what);
  endtask

  task automatic wait_accepted(input int quads);
    command(OP_WAIT_ACCEPTED, quads, 0, "");
  endtask

  task automatic expect_open(input int start, input string what);
    command(OP_EXPECT_OPEN, start, 0, what);
  endtask

  task automatic core_reset(input int cycles, input bit enqueue_first);
    command(OP_CORE_RESET, cycles, int'(enqueue_first), "");
  endtask

  // ---------------------------------------------------------------------------
  // traffic and power steps

  function automatic bit lanes_empty();
    for (int lane = 0; lane < LANES; lane++) begin
      if (queue_tail[lane] != queue_head[lane] || active_count[lane] != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int pending_count();
    int count;
    count = 0;
    for (int p = 0; p < PENDING; p++) count += int'(pending_valid[p]);
    return count;
  endfunction

  function automatic int total_accepted();
    int total;
    total = 0;
    for (int lane = 0; lane < LANES; lane++) total += accepted[lane];
    return total;
  endfunction

  function automatic int restart_cycles();
    return settle_cycles + 8 * (hold_cycles + stagger_cycles);
  endfunction

  // program the restart timing
  task automatic program_timing(input int settle, input int hold, input int stagger);
    reg_write(REG_SETTLE, settle);
    reg_write(REG_RESET_HOLD, hold);
    reg_write(REG_STAGGER, stagger);
    settle_cycles = settle;
    hold_cycles = hold;
    stagger_cycles = stagger;
  endtask

  // queue a tile on every lane
  task automatic traffic_round(input int row, input family_t family);
    for (int lane = 0; lane < LANES; lane++) push_draw(new_draw(lane, tile_at(lane, row), family), ORDER_RANDOM);
  endtask

  // poll HEADERS until every finished header is in the cache
  task automatic wait_headers();
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      reg_read(REG_HEADERS, value);
      if (++polls > 100) abort($sformatf("HEADERS stays at %0d with %0d headers made", value, headers_made));
    end while (value != headers_made);
  endtask

  // flush the header cache once every finished header is in it, and check that all came out
  task automatic flush_and_check();
    logic [31:0] value;
    int polls;
    wait_headers();
    flush_window = 1'b1;
    reg_write(REG_CONTROL, 32'h1);
    polls = 0;
    do begin
      reg_read(REG_CONTROL, value);
      if (++polls > 200) abort("CONTROL.flush never cleared");
    end while (value[0]);
    if (value != 32'h0) fail($sformatf("CONTROL reads %h after the flush", value));
    flush_window = 1'b0;
    core_cycles(8);
    if (pending_count() != 0) begin
      fail($sformatf("%0d finished headers not written back after the flush", pending_count()));
      for (int p = 0; p < PENDING; p++) begin
        if (pending_valid[p]) $display("  missing header %h", pending_header[p]);
      end
    end
    reg_expect(REG_LINES, lines_seen, 32'hffffffff);
    $display("core cycle %0d: flush done, %0d headers made, %0d lines written back", core_cycle, headers_made, lines_seen);
  endtask

  // sleep once the lanes drain, the rail falling some time after pwr_off_req
  task automatic sleep_fully();
    set_sleep_req(1'b1);
    good_low_seen = 1'b0;
    command(OP_WAIT_OFF_REQ, 1, 4000, "pwr_off_req never rose");
    lanes_closed = 1'b1;
    reg_cycles(6);
    if (pwr_sleep_ack) fail("pwr_sleep_ack high while pwr_good is still high");
    set_good(1'b0);
    command(OP_WAIT_SLEEP_ACK, 1, 200, "pwr_sleep_ack never rose after pwr_good fell");
    $display("core cycle %0d: asleep", core_cycle);
    reg_expect(REG_HEADERS, headers_made, '1);
  endtask

  // raise pwr_good and return the core cycle of the rise
  task automatic rail_up(output int rise);
    set_good(1'b1);
    reg_cycles(1);
    rise = core_cycle;
  endtask

  // wake and check the restart time
  task automatic wake_fully();
    int rise;
    set_sleep_req(1'b0);
    command(OP_WAIT_OFF_REQ, 0, 40, "pwr_off_req still high after the wake request");
    reg_cycles(5);
    hold_sleep_ack = 1'b1;
    rail_up(rise);
    expect_open(rise, "pwr_good rose");
    hold_sleep_ack = 1'b0;
    command(OP_WAIT_SLEEP_ACK, 0, 40, "pwr_sleep_ack still high after the lanes opened");
  endtask

  // poll STATUS until the awake bit and every tile are back
  task automatic wait_awake(input string what);
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, value);
      if (++polls > 600) abort($sformatf("not awake again after %s", what));
    end while (value[15:8] != 8'hff || !value[0]);
  endtask

  // ---------------------------------------------------------------------------
  // runs

  // noise on every lane, tile t of a row to lane t % 8
  task automatic run_workload();
    int window_start;
    int quads_start;
    int stalls_start [LANES];
    real pixels_per_cycle;
    for (int row = 0; row < 24; row++) begin
      for (int lane = 0; lane < LANES; lane++) push_draw(new_draw(lane, tile_at(lane, row), FAMILY_NOISE), ORDER_SUBBLOCK);
    end

    // steady-state window between the fourth and the twentieth tile of every lane
    wait_accepted(4 * 64 * LANES);
    window_start = core_cycle;
    quads_start = total_accepted();
    for (int lane = 0; lane < LANES; lane++) stalls_start[lane] = stall_cycles[lane];
    wait_accepted(20 * 64 * LANES);
    pixels_per_cycle = 4.0 * real'(total_accepted() - quads_start) / real'(core_cycle - window_start);
    $display("core cycle %0d: %0d quads in %0d cycles", core_cycle, total_accepted() - quads_start, core_cycle - window_start);
    for (int lane = 0; lane < LANES; lane++) begin
      $display("  lane %0d: ready low under a valid quad in %0d cycles of the window", lane, stall_cycles[lane] - stalls_start[lane]);
    end
    $display("FIGURE pixels_per_cycle %0.3f", pixels_per_cycle);
    if (pixels_per_cycle < 32.0) fail($sformatf("%0.3f pixels per cycle, below 32", pixels_per_cycle));
    drain(4000, "workload");
    flush_and_check();
  endtask

  // the model's 256x256 frame
  logic [31:0] frame_pixels [65536];
  logic [165:0] frame_body [BODY_BEATS];
  logic [151:0] frame_headers [256];
  int frame_draw [256];

  // build the frame's tiles and hold the scoreboard's encoding to the model's vectors
  function automatic int frame_mismatches(output int beats);
    int draw;
    int mismatches;
    int x;
    int y;
    int size;
    int offset;
    logic [511:0] quads;
    logic [511:0] words;
    logic [BEAT_W-1:0] data;
    logic [WORDS_PER_BEAT-1:0] strobe;
    logic [95:0] sizes;
    beats = 0;
    mismatches = 0;
    for (int t = 0; t < 256; t++) begin
      draw = new_draw(t % 8, tile_at(t % 16, t / 16), FAMILY_FLAT);
      frame_draw[t] = draw;
      draw_made[draw] = 1'b1;
      for (int r = 0; r < 64; r++) begin
        for (int p = 0; p < 4; p++) begin
          x = 16 * (t % 16) + 2 * (r % 8) + (p & 1);
          y = 16 * (t / 16) + 2 * (r / 8) + (p >> 1);
          draw_quads[draw][BEAT_W * r + 32 * p +: 32] = frame_pixels[256 * y + x];
        end
      end
      offset = 0;
      for (int s = 0; s < 16; s++) begin
        quads = subblock_quads(draw_quads[draw], s);
        encode_subblock(quads, size, words);
        sizes[6 * s +: 6] = 6'(size);
        for (int b = 0; b < beat_count(size); b++) begin
          subblock_beat(words, size, b, data, strobe);
          if (beats >= BODY_BEATS || frame_body[beats] != {draw_tile[draw], 6'(offset + b), strobe, data}) begin
            if (mismatches < 4 && beats < BODY_BEATS) begin
              $display("  model beat %0d: %h, scoreboard: %h", beats, frame_body[beats],
                       {draw_tile[draw], 6'(offset + b), strobe, data});
            end
            mismatches++;
          end
          beats++;
        end
        offset += beat_count(size);
      end
      if (frame_headers[t] != {draw_tile[draw], tile_header(draw_tile[draw], sizes)}) begin
        if (mismatches < 4) $display("  model header %0d: %h", t, frame_headers[t]);
        mismatches++;
      end
    end
    if (beats < BODY_BEATS && frame_body[beats] != '1) mismatches++;
    return mismatches;
  endfunction

  task automatic run_frame();
    int beats;
    int mismatches;

    // read the model's vectors, each table preset so that a missing file shows
    for (int k = 0; k < 65536; k++) frame_pixels[k] = 32'hdeadbeef;
    for (int k = 0; k < BODY_BEATS; k++) frame_body[k] = '1;
    for (int k = 0; k < 256; k++) frame_headers[k] = '1;
    $readmemh("tests/cases/frame256_pixels.hex", frame_pixels);
    $readmemh("tests/cases/frame256_body.hex", frame_body);
    $readmemh("tests/cases/frame256_headers.hex", frame_headers);
    if (frame_pixels[0] == 32'hdeadbeef && frame_pixels[65535] == 32'hdeadbeef) abort("frame256_pixels.hex not read");
    if (frame_body[0] == '1) abort("frame256_body.hex not read");
    if (frame_headers[255] == '1) abort("frame256_headers.hex not read");
    mismatches = frame_mismatches(beats);
    if (mismatches != 0) abort($sformatf("scoreboard and model vectors differ in %0d places", mismatches));
    $display("core cycle %0d: scoreboard matches the model on %0d body beats and 256 headers", core_cycle, beats);

    // send the frame, tile t to lane t % 8, quads in raster order
    for (int t = 0; t < 256; t++) push_draw(frame_draw[t], ORDER_RASTER);
    drain(12000, "frame");
    flush_and_check();
    if (headers_made != 256 + 8) fail($sformatf("%0d headers made in the frame run", headers_made));
  endtask

  // the last header written back for a tile must be that of the given draw
  task automatic expect_written(input int draw, input string what);
    logic [TILE_INDEX_W-1:0] tile;
    tile = draw_tile[draw];
    if (!written_header.exists(tile)) begin
      fail($sformatf("%s: no header of tile %h written back", what, tile));
    end else if (written_header[tile] != draw_header[draw]) begin
      fail($sformatf("%s: last header of tile %h written back is %h, expected %h from its later drawing",
                     what, tile, written_header[tile], draw_header[draw]));
    end
  endtask

  // legal quad orders
  task automatic run_orders();
    int first;
    int second;
    int third;
    int first_order [64];
    int second_order [64];
    int third_order [64];
    int start;
    int quads_start;
    int stalls_start [LANES];
    int later [LANES];
    int blocker [LANES][2];
    real pixels_per_cycle;

    // the deadlock case on lane 3: 32 quads of A, all of B, the first of C, then the rest
    first = new_draw(3, tile_at(3, 0), FAMILY_MIXED);
    second = new_draw(3, tile_at(11, 0), FAMILY_MIXED);
    third = new_draw(3, tile_at(3, 1), FAMILY_MIXED);
    quad_order(ORDER_SUBBLOCK, first_order);
    quad_order(ORDER_RANDOM, third_order);
    push_quads(first, first_order, 0, 31);
    push_draw(second, ORDER_RANDOM);
    push_quads(third, third_order, 0, 0);
    push_quads(first, first_order, 32, 63);
    push_quads(third, third_order, 1, 63);

    // the lane model's trace on lane 5: subblock 1 of A, all of B, one quad of C, then the rest
    first = new_draw(5, tile_at(5, 0), FAMILY_MIXED);
    second = new_draw(5, tile_at(13, 0), FAMILY_MIXED);
    third = new_draw(5, tile_at(5, 1), FAMILY_MIXED);
    quad_order(ORDER_SUBBLOCK, first_order);
    quad_order(ORDER_RANDOM, third_order);
    push_quads(first, first_order, 4, 7);
    push_draw(second, ORDER_RANDOM);
    push_quads(third, third_order, 0, 0);
    push_quads(first, first_order, 0, 3);
    push_quads(first, first_order, 8, 63);
    push_quads(third, third_order, 1, 63);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane != 3 && lane != 5) push_draw(new_draw(lane, tile_at(lane, 0), FAMILY_MIXED), ORDER_RANDOM);
    end
    drain(3000, "orders with a closed tile between two open ones");

    // tiles interleaved by subblock on every lane, at full rate
    for (int pair = 0; pair < 8; pair++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        push_pair(new_draw(lane, tile_at(lane, 2 + 2 * pair), FAMILY_NOISE),
                  new_draw(lane, tile_at(lane + 8, 2 + 2 * pair), FAMILY_NOISE), 1'b1);
      end
    end
    wait_accepted(total_accepted() + 2 * 64 * LANES);
    start = core_cycle;
    quads_start = total_accepted();
    for (int lane = 0; lane < LANES; lane++) stalls_start[lane] = stall_cycles[lane];
    wait_accepted(quads_start + 10 * 64 * LANES);
    pixels_per_cycle = 4.0 * real'(total_accepted() - quads_start) / real'(core_cycle - start);
    $display("core cycle %0d: tiles interleaved by subblock at %0.3f pixels per cycle", core_cycle, pixels_per_cycle);
    for (int lane = 0; lane < LANES; lane++) begin
      $display("  lane %0d: ready low under a valid quad in %0d of %0d cycles", lane, stall_cycles[lane] - stalls_start[lane],
               core_cycle - start);
    end
    if (pixels_per_cycle < 32.0) fail($sformatf("interleaved tiles at %0.3f pixels per cycle, below 32", pixels_per_cycle));
    drain(4000, "interleaved tiles");

    // one tile drawn twice in succession, quad 3 of subblock 0 last each time
    for (int lane = 0; lane < LANES; lane++) begin
      first = new_draw(lane, tile_at(lane, 20), FAMILY_MIXED);
      second = new_draw(lane, tile_at(lane, 20), FAMILY_MIXED);
      push_draw(first, ORDER_SUB0_LAST);
      push_draw(second, ORDER_SUB0_LAST);
    end
    drain(4000, "tile drawn twice");

    // A drawn in full, B opened, then A drawn again: two encodings of A in order
    for (int lane = 0; lane < LANES; lane++) begin
      first = new_draw(lane, tile_at(lane, 22), FAMILY_FLAT);
      second = new_draw(lane, tile_at(lane + 8, 22), FAMILY_MIXED);
      later[lane] = new_draw(lane, tile_at(lane, 22), FAMILY_NOISE);
      quad_order(ORDER_RANDOM, second_order);
      push_draw(first, ORDER_RANDOM);
      push_quads(second, second_order, 0, 3);
      push_draw(later[lane], ORDER_RANDOM);
      push_quads(second, second_order, 4, 63);
    end
    drain(4000, "a tile drawn again while another is open");

    // a third tile fills the input register, the port register and its skid entry while the bodies of the first two are held
    for (int lane = 0; lane < LANES; lane += 3) begin
      ready_percent[lane] = 0;
      blocker[lane][0] = new_draw(lane, tile_at(lane, 24), FAMILY_NOISE);
      blocker[lane][1] = new_draw(lane, tile_at(lane, 25), FAMILY_NOISE);
      push_draw(blocker[lane][0], ORDER_SUBBLOCK);
      push_draw(blocker[lane][1], ORDER_SUBBLOCK);
    end
    core_cycles(400);
    for (int lane = 0; lane < LANES; lane += 3) begin
      if (queue_tail[lane] != queue_head[lane]) fail($sformatf("lane %0d did not take two whole tiles while its bodies were held", lane));
      third = new_draw(lane, tile_at(lane, 26), FAMILY_NOISE);
      draw_waiting[third] = 1'b1;
      draw_blocker[third][0] = blocker[lane][0];
      draw_blocker[third][1] = blocker[lane][1];
      third_accepted[lane] = 0;
      third_waiting[lane] = 1'b1;
      push_draw(third, ORDER_RANDOM);
    end

    // No subblock buffer entry frees while the bodies are held, so neither
    // slot can be released and the stall must last the whole hold.
    core_cycles(300);
    for (int lane = 0; lane < LANES; lane += 3) begin
      $display("core cycle %0d: lane %0d took %0d quads of the third tile while both slots were in use", core_cycle, lane,
               third_accepted[lane]);
      if (third_accepted[lane] != PORT_DEPTH) begin
        fail($sformatf("lane %0d took %0d quads of a third tile while both slots were in use, expected %0d (input register, port register and skid entry)",
                       lane, third_accepted[lane], PORT_DEPTH));
      end
      third_waiting[lane] = 1'b0;
      ready_percent[lane] = 100;
    end
    drain(4000, "third tile waiting for a slot");
    case_duplicates();
    flush_and_check();
    for (int lane = 0; lane < LANES; lane++) expect_written(later[lane], "tile drawn again while another was open");
  endtask

  // Every quad of subblocks 0 to 14 is sent again with other pixels as soon as
  // its subblock is complete, so that each copy meets the staging read of
  // its own quad. The last subblock is sent once, because a quad after the
  // 64th would open a new drawing.
  task automatic case_duplicates();
    int draws [LANES];
    int order [64];
    logic [511:0] quads;
    int beats_before;
    quad_order(ORDER_SUBBLOCK, order);
    beats_before = copy_beats;
    for (int lane = 0; lane < LANES; lane++) begin
      if (copy_count >= COPIES) abort("bench copy table full");
      draws[lane] = new_draw(lane, tile_at(lane, 30), FAMILY_NOISE);
      make_draw(draws[lane]);
      draw_copy[draws[lane]] = copy_count;
      copy_quads[copy_count] = tile_quads(FAMILY_NOISE);
      copy_count++;

      // every mix of whole copies must code raw, so that the header does not depend on the copy
      for (int sub = 0; sub < 16; sub++) begin
        for (int mix = 0; mix < 16; mix++) begin
          for (int q = 0; q < 4; q++) begin
            quads[128 * q +: 128] = mix[q] ? copy_quads[draw_copy[draws[lane]]][BEAT_W * raster_quad(sub, q) +: BEAT_W]
                                           : draw_quads[draws[lane]][BEAT_W * raster_quad(sub, q) +: BEAT_W];
          end
          if (subblock_size(quads) != 32) abort($sformatf("stimulus: subblock %0d of a noise tile codes to %0d words", sub, subblock_size(quads)));
        end
      end

      for (int sub = 0; sub < 16; sub++) begin
        push_quads(draws[lane], order, 4 * sub, 4 * sub + 3);
        if (sub < 15) push_copies(draws[lane], order, 4 * sub, 4 * sub + 3);
      end
    end
    drain(4000, "quads sent twice");
    $display("core cycle %0d: quads sent twice, %0d of %0d raw beats of those tiles carried the second copy", core_cycle,
             copy_beats - beats_before, LANES * 60);
  endtask

  // random traffic with random ready on every stream
  task automatic run_backpressure();
    int first;
    int second;
    for (int lane = 0; lane < LANES; lane++) begin
      valid_percent[lane] = $urandom_range(50, 100);
      ready_percent[lane] = $urandom_range(30, 90);
    end
    hdr_ready_percent = 40;
    for (int round = 0; round < 6; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        first = new_draw(lane, tile_at(lane + 8 * (round % 2), round / 2), FAMILY_MIXED);
        second = new_draw(lane, tile_at(lane + 8 * ((round + 1) % 2), 10 + round), FAMILY_MIXED);
        push_pair(first, second, $urandom_range(0, 1) == 1);
      end
    end

    // hold the header stream long enough to fill every tile's finished-header registers
    wait_accepted(total_accepted() + 128 * LANES);
    hdr_ready_percent = 0;
    core_cycles(900);
    hdr_ready_percent = 40;
    drain(12000, "random traffic");
    hdr_ready_percent = 100;
    flush_and_check();
  endtask

  // sleep and wake
  task automatic run_sleep();
    int first;
    int second;
    int first_order [64];
    int second_order [64];
    int rise;
    logic [31:0] value;
    program_timing(100, 5, 9);
    reg_write(REG_WAKE_TIMEOUT, 16);
    case_drain_reopen(10);
    case_request_cancel();

    // sleep request with 40 quads of a tile in on lane 3, then a second tile opens and both finish
    first = new_draw(3, tile_at(3, 0), FAMILY_MIXED);
    second = new_draw(3, tile_at(11, 0), FAMILY_MIXED);
    quad_order(ORDER_RANDOM, first_order);
    quad_order(ORDER_RANDOM, second_order);
    push_quads(first, first_order, 0, 39);
    command(OP_WAIT_RECEIVED, first, 40, "");
    set_sleep_req(1'b1);
    good_low_seen = 1'b0;
    reg_cycles(8);
    if (pwr_off_req) fail("pwr_off_req with a tile open");
    push_quads(second, second_order, 0, 0);
    push_merge(first, first_order, 40, second, second_order, 1, 1'b0);
    traffic_round(1, FAMILY_MIXED);
    sleep_fully();
    reg_expect(REG_STATUS, 32'h0000_0002, 32'h0000_ff0f);

    // a quad offered while asleep waits for the wake
    push_draw(new_draw(5, tile_at(5, 3), FAMILY_MIXED), ORDER_RANDOM);
    reg_cycles(40);
    wake_fully();
    reg_expect(REG_STATUS, 32'h0000_ff01, 32'h0000_ff0f);
    traffic_round(4, FAMILY_MIXED);
    drain(4000, "traffic after the wake");

    // early wake: the request drops after pwr_off_req rose, which then holds until the rail has fallen
    traffic_round(5, FAMILY_MIXED);
    set_sleep_req(1'b1);
    good_low_seen = 1'b0;
    command(OP_WAIT_OFF_REQ, 1, 4000, "pwr_off_req never rose");
    lanes_closed = 1'b1;
    set_sleep_req(1'b0);
    traffic_round(6, FAMILY_MIXED);
    reg_cycles(20);
    reg_expect(REG_STATUS, 32'h0, 32'h0000_ff01);
    core_cycles(3 * restart_cycles());
    $display("core cycle %0d: %0d core cycles after the early wake, pwr_off_req %0d pwr_sleep_ack %0d", core_cycle,
             3 * restart_cycles(), pwr_off_req, pwr_sleep_ack);
    if (!pwr_off_req) fail("pwr_off_req low after an early wake with pwr_good never low");
    if (pwr_sleep_ack) fail("pwr_sleep_ack high after an early wake with pwr_good never low");

    // the rail falls: the acknowledge, then the wake at once
    set_good(1'b0);
    command(OP_WAIT_SLEEP_ACK, 1, 200, "pwr_sleep_ack never rose after pwr_good fell");
    command(OP_WAIT_OFF_REQ, 0, 40, "pwr_off_req still high after pwr_sleep_ack rose with pwr_sleep_req low");
    reg_cycles(4);
    hold_sleep_ack = 1'b1;
    rail_up(rise);
    expect_open(rise, "pwr_good fell and rose after an early wake");
    hold_sleep_ack = 1'b0;
    command(OP_WAIT_SLEEP_ACK, 0, 40, "pwr_sleep_ack still high after the lanes opened");
    drain(4000, "traffic after the early wake");
    reg_expect(REG_STATUS, 32'h0000_ff01, 32'h0000_ff0f);

    // the rail fails while awake: clamps close at once and the tiles restart
    for (int lane = 0; lane < LANES; lane++) push_draw(new_draw(lane, tile_at(lane, 7), FAMILY_NOISE), ORDER_SUBBLOCK);
    core_cycles(150);
    drop_lost_beats = 1'b1;
    set_good(1'b0);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int a = 0; a < active_count[lane]; a++) draw_lost[active_draw[lane][a]] = 1'b1;
    end
    reg_cycles(3);
    reg_expect(REG_STATUS, 32'h0000_0004, 32'h0000_ff05);
    reg_cycles(10);
    rail_up(rise);
    wait_awake("the rail failed");
    reg_expect(REG_STATUS, 32'h0000_ff05, 32'h0000_ff0f);
    reg_write(REG_STATUS, 32'h0000_0004);
    reg_expect(REG_STATUS, 32'h0000_ff01, 32'h0000_ff0f);

    // a core reset brings back a known state
    core_reset(12, 1'b1);
    drop_lost_beats = 1'b0;
    expect_open(release_cycle, "the core reset");
    drain(4000, "traffic after the core reset");
    flush_and_check();
  endtask

  // A quad offered at a sweep of delays after the sleep request, on lanes
  // that are otherwise empty, lands before the close, inside it or after it
  task automatic case_drain_reopen(input int steps);
    int draw;
    int lane;
    int dips_before;
    int reopened;
    int waited;
    int earlier;
    string outcomes;
    reopened = 0;
    waited = 0;
    earlier = 0;
    outcomes = "";
    dip_watch = 1'b1;
    for (int step = 0; step < steps; step++) begin
      lane = step % LANES;
      draw = new_draw(lane, tile_at(lane + 24, 40 + step), FAMILY_MIXED);
      dips_before = dips;
      wait_headers();
      set_sleep_req(1'b1);
      good_low_seen = 1'b0;
      core_cycles(step);
      push_draw(draw, ORDER_RANDOM);
      command(OP_WAIT_OFF_REQ, 1, 4000, "pwr_off_req never rose after a quad offered around the close");
      lanes_closed = 1'b1;

      // sort the outcome: reopened, drained after the tile, or the quad waits for the wake
      if (dips != dips_before) begin
        reopened++;
        outcomes = {outcomes, "r"};
        if (draw_received[draw] != 64) fail($sformatf("lanes reopened for tile %h, which then did not finish before the sleep", draw_tile[draw]));
      end else if (draw_received[draw] == 64) begin
        earlier++;
        outcomes = {outcomes, "e"};
      end else begin
        waited++;
        outcomes = {outcomes, "w"};
        if (draw_received[draw] != 0) fail($sformatf("tile %h asleep with %0d quads taken", draw_tile[draw], draw_received[draw]));
      end

      // sleep, wake, and let a waiting tile through
      reg_cycles(4);
      set_good(1'b0);
      command(OP_WAIT_SLEEP_ACK, 1, 200, "pwr_sleep_ack never rose after pwr_good fell");
      wake_fully();
      drain(3000, "the tile offered around the close");
    end
    dip_watch = 1'b0;
    $display("core cycle %0d: quad around the close, %0d reopened, %0d taken earlier, %0d waited for the wake", core_cycle,
             reopened, earlier, waited);
    $display("  by delay (r reopened, e taken before the close, w waited): %s", outcomes);
    if (reopened == 0) fail("no quad reached the close, so the drain never reopened the lanes");
    flush_and_check();
  endtask

  // A sleep request that falls while a tile is still open cancels the drain,
  // and the lanes never close
  task automatic case_request_cancel();
    int draw;
    int dips_before;
    int order [64];
    logic [31:0] value;
    draw = new_draw(6, tile_at(6, 60), FAMILY_MIXED);
    quad_order(ORDER_RANDOM, order);
    push_quads(draw, order, 0, 39);
    command(OP_WAIT_RECEIVED, draw, 40, "");
    dips_before = dips;
    dip_watch = 1'b1;
    cancel_watch = 1'b1;
    set_sleep_req(1'b1);
    reg_cycles(6);
    set_sleep_req(1'b0);
    reg_cycles(4);
    push_quads(draw, order, 40, 63);
    drain(3000, "a tile open while the sleep request came and went");
    reg_cycles(10);
    reg_read(REG_STATUS, value);
    if (value[1:0] != 2'b01) fail($sformatf("STATUS reads %h after a cancelled sleep request", value));
    if (dips != dips_before) fail("the lanes closed for a sleep request that fell while a tile was open");
    cancel_watch = 1'b0;
    dip_watch = 1'b0;
    $display("core cycle %0d: sleep request cancelled with a tile open, lanes stayed open", core_cycle);
  endtask

  // only the held lane's last body beat is left, and it waits at the port
  function automatic bit held_beat_waiting(input int held);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane != held && (queue_tail[lane] != queue_head[lane] || active_count[lane] != 0)) return 1'b0;
    end
    return body_left(held) == 1 && body_valid[held];
  endfunction

  // Every header reaches the cache while one lane holds its last body beat
  // with bodyL_ready low, so that beat is the drain's last event. A quad can
  // be offered a set number of cycles before the fall, or in its first cycle
  // (offset 0). The credits are back long before the release, because a
  // credit returns at the compactor's last read, ahead of the subblock's
  // last beat.
  task automatic case_lanes_last(input int held, input int quad_lane, input int offset, input int row);
    int order [64];
    int waited;
    int draw;
    bit cancel;
    string what;
    cancel = quad_lane >= 0 && offset > 0;
    if (quad_lane < 0) what = $sformatf("lane %0d last", held);
    else if (cancel) what = $sformatf("lane %0d last, a quad on lane %0d %0d cycles before the fall", held, quad_lane, offset);
    else what = $sformatf("lane %0d last, a quad on lane %0d in the first cycle of the fall", held, quad_lane);
    $display("core cycle %0d: case %s", core_cycle, what);

    // hold back the held lane's last beat under traffic on every lane
    hold_last[held] = 1'b1;
    traffic_round(row, FAMILY_MIXED);
    waited = 0;
    while (!held_beat_waiting(held)) begin
      core_cycles(1);
      if (++waited > 4000) abort($sformatf("%s: lane %0d's last body beat never waited alone", what, held));
    end
    wait_headers();
    core_cycles(32);

    // queue the quad, kept back until its cycle
    draw = -1;
    if (quad_lane >= 0) begin
      draw = new_draw(quad_lane, tile_at(quad_lane + 8, row), FAMILY_MIXED);
      quad_order(ORDER_RANDOM, order);
      offer_from[quad_lane] = 32'h7fff_ffff;
      push_quads(draw, order, 0, 0);
    end

    // request the sleep with the beat still held
    probe_lane = held;
    probe_quad_lane = quad_lane;
    probe_offset = offset;
    probe_phase = PROBE_HOLD;
    set_sleep_req(1'b1);
    good_low_seen = 1'b0;
    reg_cycles(10);
    if (pwr_off_req) fail($sformatf("%s: pwr_off_req rose while a body beat was held", what));

    // release the beat, then wait for the fall and any reopening
    if (cancel) probe_guard = draw;
    probe_go = 1'b1;
    waited = 0;
    while (probe_phase == PROBE_HOLD || probe_phase == PROBE_RELEASED || (cancel && probe_phase == PROBE_CLOSED)) begin
      core_cycles(1);
      if (++waited > 100) abort($sformatf("%s: the drain probe never finished", what));
    end

    // finish the tile that reopened the lanes, with the sleep still requested
    if (cancel) begin
      push_quads(draw, order, 1, 63);
      drain(3000, $sformatf("%s, the reopened tile", what));
    end

    // sleep: the acknowledge waits for pwr_good low
    command(OP_WAIT_OFF_REQ, 1, 400, $sformatf("%s: pwr_off_req never rose", what));
    lanes_closed = 1'b1;
    for (int k = 0; k < 12; k++) begin
      reg_cycles(1);
      if (pwr_sleep_ack) begin
        fail($sformatf("%s: pwr_sleep_ack high with pwr_good still high", what));
        break;
      end
    end
    set_good(1'b0);
    command(OP_WAIT_SLEEP_ACK, 1, 200, $sformatf("%s: pwr_sleep_ack never rose after pwr_good fell", what));
    probe_phase = PROBE_IDLE;
    probe_guard = -1;
    $display("core cycle %0d: asleep", core_cycle);
    reg_expect(REG_HEADERS, headers_made, '1);
    if (quad_lane >= 0 && !cancel && draw_received[draw] != 0) fail($sformatf("%s: quad taken before the wake", what));

    // wake; a quad offered in the fall is taken now and its tile finishes
    wake_fully();
    if (quad_lane >= 0 && !cancel) begin
      command(OP_WAIT_RECEIVED, draw, 1, "");
      $display("core cycle %0d: the quad offered in the fall was taken after the wake", core_cycle);
      push_quads(draw, order, 1, 63);
    end
    if (quad_lane >= 0) offer_from[quad_lane] = 0;
    drain(3000, what);
  endtask

  // drain whose last event is a body beat, with and without a quad in the close
  task automatic run_drain_lanes_last();
    int row;
    program_timing(60, 4, 6);
    dip_watch = 1'b1;
    row = 120;

    // each lane last, no quad
    for (int held = 0; held < LANES; held++) begin
      case_lanes_last(held, -1, 0, row);
      row++;
    end

    // a quad in each of the four cycles before the fall, on another lane and on the held one
    for (int offset = DRAIN_TO_FALL; offset >= 1; offset--) begin
      case_lanes_last(offset, (offset + 3) % LANES, offset, row);
      case_lanes_last(7 - offset, 7 - offset, offset, row + 1);
      row += 2;
    end

    // a quad first offered in the first cycle with every ready low
    case_lanes_last(2, 5, 0, row);
    case_lanes_last(6, 6, 0, row + 1);
    dip_watch = 1'b0;
    flush_and_check();
  endtask

  // each reset alone
  task automatic run_resets();
    logic [31:0] value;
    int rise;

    // the core reset alone in mid-traffic, with a partial line in the cache and a register read made during it
    program_timing(60, 4, 6);
    for (int lane = 0; lane < 2; lane++) push_draw(new_draw(lane, tile_at(lane + 40, 9), FAMILY_FLAT), ORDER_RANDOM);
    drain(3000, "a partial line before the core reset");
    wait_headers();
    for (int row = 0; row < 3; row++) traffic_round(row, FAMILY_MIXED);
    core_cycles(250);
    reg_post(1'b0, REG_SETTLE, '0);
    core_reset(20, 1'b1);
    reg_wait(value);
    if (value != 32'd256) fail($sformatf("SETTLE read across the core reset gives %0d, not the reset value", value));
    expect_open(release_cycle, "the core reset");
    drain(4000, "traffic after the core reset");
    flush_and_check();

    // the register reset alone in mid-traffic, cutting a write, then an access at once
    for (int row = 10; row < 13; row++) traffic_round(row, FAMILY_MIXED);
    core_cycles(120);
    command(OP_REG_FALL, 0, 0, "");
    reg_we = 1'b1;
    reg_addr = REG_STAGGER;
    reg_wdata = 32'd77;
    reg_req = 1'b1;
    reg_cycles(1);
    frozen_off_req = pwr_off_req;
    frozen_sleep_ack = pwr_sleep_ack;
    freeze_power = 1'b1;
    #0.3;
    rst_reg_n = 1'b0;
    reg_cycles(4);
    command(OP_REG_FALL, 0, 0, "");
    reg_req = 1'b0;
    reg_cycles(1);
    #0.5;
    rst_reg_n = 1'b1;
    reg_cycles(1);
    reg_expect(REG_ID, ID_VALUE, 32'hffffffff);
    freeze_power = 1'b0;
    reg_read(REG_STAGGER, value);
    if (value != 32'd77 && value != 32'd6) fail($sformatf("STAGGER reads %0d after a cut write", value));
    stagger_cycles = value;
    drain(4000, "traffic across the register reset");

    // the register reset alone during sleep leaves the rail alone
    sleep_fully();
    frozen_off_req = pwr_off_req;
    frozen_sleep_ack = pwr_sleep_ack;
    freeze_power = 1'b1;
    #0.7;
    rst_reg_n = 1'b0;
    reg_cycles(5);
    #0.5;
    rst_reg_n = 1'b1;
    reg_cycles(1);
    reg_expect(REG_STATUS, 32'h0000_0002, 32'h0000_ff0f);
    reg_cycles(20);
    freeze_power = 1'b0;
    wake_fully();
    traffic_round(14, FAMILY_MIXED);
    drain(4000, "traffic after sleeping through a register reset");

    // the core reset alone with the rail off and pwr_off_req high, pwr_good dipping while it settles
    sleep_fully();
    set_sleep_req(1'b0);
    core_reset(10, 1'b1);
    command(OP_WAIT_OFF_REQ, 0, 20, "pwr_off_req still high after the core reset");
    reg_cycles(10);
    rail_up(rise);
    reg_cycles(30);
    set_good(1'b0);
    reg_cycles(3);
    rail_up(rise);
    expect_open(rise, "pwr_good fell during the settle time");
    drain(4000, "traffic after the core reset with the rail off");
    flush_and_check();
  endtask

  // A read of ID with rst_core_n falling at each core cycle from the first
  // core edge that sees reg_req high to past the edge where reg_ack rises, for
  // a short and a long core reset. Every acknowledged read must return ID.
  localparam int SWEEP_OFFSETS = 32;

  task automatic run_regreset();
    logic [31:0] value;
    int first_edge;
    int ack_offset;
    int resets;
    int lengths [2] = '{8, 40};

    // an undisturbed read, to place the acknowledge inside the sweep
    reg_post(1'b0, REG_ID, '0);
    wait (reg_req === 1'b1);
    @(posedge clk_core);
    first_edge = core_cycle;
    while (reg_ack !== 1'b1) @(posedge clk_core);
    ack_offset = core_cycle - first_edge;
    reg_wait(value);
    if (value != ID_VALUE) fail($sformatf("ID reads %h without a reset", value));
    $display("core cycle %0d: reg_ack rose %0d core cycles after the first edge that saw reg_req", core_cycle,
             ack_offset);
    if (ack_offset + 4 > SWEEP_OFFSETS) begin
      fail($sformatf("reg_ack rose %0d core cycles after the request, past the %0d-cycle sweep", ack_offset,
                     SWEEP_OFFSETS));
    end

    resets = 0;
    foreach (lengths[k]) begin
      for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
        reg_post(1'b0, REG_ID, '0);
        wait (reg_req === 1'b1);
        @(posedge clk_core);
        repeat (offset) @(posedge clk_core);
        core_reset(lengths[k], 1'b0);
        resets++;
        reg_wait(value);
        if (value != ID_VALUE) begin
          fail($sformatf("ID reads %h with rst_core_n falling %0d core cycles after the request, held %0d cycles",
                         value, offset, lengths[k]));
        end
      end
    end
    $display("core cycle %0d: %0d reads of ID across a core reset", core_cycle, resets);

    // the port and the lanes work as usual after the last reset
    expect_open(release_cycle, "the last core reset of the sweep");
    reg_expect(REG_SETTLE, 32'd256, '1);
    traffic_round(0, FAMILY_MIXED);
    drain(4000, "traffic after the core resets");
  endtask

  // ---------------------------------------------------------------------------
  // register read racing a core reset

  localparam logic [31:0] SETTLE_WRITTEN = 32'd300;
  localparam logic [31:0] SETTLE_RESET = 32'd256;

  // The port raises its crossing request on the second reg_clk edge that sees
  // reg_req. The core performs the access on the second core edge after the
  // first one that sees that request, and its logic is reset on the second
  // edge after the first one that sees rst_core_n low. A read performed before
  // that reset returns the written value, and one held back by it returns the
  // reset value.
  localparam int PERFORM_EDGES = 2;
  localparam int RESET_EDGES = 2;
  localparam int RACE_BEFORE = 4;
  localparam int RACE_AFTER = 4;

  int race_trials = 0;
  int race_failed = 0;
  int race_written = 0;
  int race_reset = 0;

`ifdef FBC_TB_INTERNAL_CHECKS
  // These checks name signals inside fbc_reg_cdc, so they are built only with
  // FBC_TB_INTERNAL_CHECKS defined (verilator -DFBC_TB_INTERNAL_CHECKS). The
  // same bench also runs on netlists, which do not keep those names.
  bit crossing_watch = 1'b0;
  int performs = 0;
  int performs_in_reset = 0;
  bit reset_reached = 1'b0;
  bit performed_before_reset = 1'b0;
  logic [31:0] performed_data = '0;
  bit acknowledge_window = 1'b0;
  logic [31:0] acknowledged_data = '0;
  int acknowledge_windows = 0;
  int accesses_watched = 0;

  // count performs, noting the first one's read data
  always @(posedge clk_core) begin
    if (crossing_watch) begin
      if (dut.u_reg_cdc.access_valid) begin
        if (performs == 0) begin
          performed_before_reset = !reset_reached;
          performed_data = dut.u_reg_cdc.access_read_data;
        end
        performs++;
        if (!dut.core_rst_n) performs_in_reset++;
      end
      if (!dut.core_rst_n) reset_reached = 1'b1;
      if (acknowledge_window && dut.u_reg_cdc.hold_read_data !== acknowledged_data) begin
        fail($sformatf("held read data changed from %0d to %0d after the acknowledge reached reg_clk, before reg_ack",
                       acknowledged_data, dut.u_reg_cdc.hold_read_data));
        acknowledge_window = 1'b0;
      end
    end
  end

  // hold the read data from the acknowledge's arrival to its copy into reg_rdata
  always @(posedge dut.u_reg_cdc.acknowledge_sync) begin
    if (crossing_watch && reg_req && !reg_ack) begin
      acknowledge_window = 1'b1;
      acknowledged_data = dut.u_reg_cdc.hold_read_data;
    end
  end

  always @(posedge reg_ack) begin
    if (acknowledge_window) begin
      acknowledge_windows++;
      if (reg_rdata !== acknowledged_data) begin
        fail($sformatf("reg_rdata %0d is not the read data %0d held when the acknowledge arrived", reg_rdata,
                       acknowledged_data));
      end
    end
    acknowledge_window = 1'b0;
  end

  function automatic void clear_crossing_watch();
    performs = 0;
    performs_in_reset = 0;
    reset_reached = 1'b0;
    performed_before_reset = 1'b0;
    acknowledge_window = 1'b0;
  endfunction

  // one perform, outside the reset, with the value that the read returned
  task automatic check_crossing(input string access, input bit read, input logic [31:0] value);
    logic [31:0] held;
    accesses_watched++;
    if (performs != 1) fail($sformatf("%s performed %0d times", access, performs));
    if (performs_in_reset != 0) fail($sformatf("%s performed while the core was in reset", access));
    if (read && performs != 0) begin
      held = performed_before_reset ? SETTLE_WRITTEN : SETTLE_RESET;
      if (performed_data != held) begin
        fail($sformatf("%s read %0d when performed %s the reset, not %0d", access, performed_data,
                       performed_before_reset ? "before" : "after", held));
      end
      if (value != performed_data) fail($sformatf("%s returns %0d, but the core read %0d", access, value, performed_data));
    end
  endtask
`endif

  // One read of SETTLE, with rst_core_n first seen low offset core edges after
  // the edge due to perform the read, and held for length edges. The second
  // reg_clk edge of the read lands phase_ns after a core edge.
  task automatic race_read(input int offset, input int length, input real phase_ns);
    logic [31:0] value;
    logic [31:0] due;
    int errors_before;
    int base_cycle;
    real base_ns;
    real first_ns;
    real second_ns;
    int sample_cycle;
    int perform_cycle;
    int reset_cycle;
    string trial;

    errors_before = errors;
    trial = $sformatf("read with reg_clk %0.2f ns at phase %0.3f ns, rst_core_n low for %0d edges from perform edge %0d",
                      2.0 * reg_half_ns, phase_ns, length, offset);

    // write SETTLE, then let its acknowledge drop through the crossing
`ifdef FBC_TB_INTERNAL_CHECKS
    clear_crossing_watch();
`endif
    reg_write(REG_SETTLE, SETTLE_WRITTEN);
    reg_cycles(4);
`ifdef FBC_TB_INTERNAL_CHECKS
    check_crossing("write of SETTLE", 1'b0, '0);
    clear_crossing_watch();
`endif

    // stretch the next low phase of reg_clk to place the read's second edge
    @(negedge clk_core);
    base_cycle = core_cycle;
    base_ns = $realtime - period_ns / 2.0;
    @(posedge clk_reg);
    first_ns = $realtime + 2.0 * reg_half_ns;
    sample_cycle = base_cycle + int'($ceil((first_ns + 2.0 * reg_half_ns - phase_ns - base_ns) / period_ns));
    second_ns = base_ns + real'(sample_cycle - base_cycle) * period_ns + phase_ns;
    reg_delay_ns = second_ns - 2.0 * reg_half_ns - first_ns;
    reg_post(1'b0, REG_SETTLE, '0);

    // expected value from the edge counts
    perform_cycle = sample_cycle + 1 + PERFORM_EDGES;
    reset_cycle = perform_cycle + offset;
    due = perform_cycle < reset_cycle + RESET_EDGES ? SETTLE_WRITTEN : SETTLE_RESET;
    if (core_cycle > reset_cycle - 2) abort($sformatf("bench: %s starts too late", trial));

    // check the read's first reg_clk edge, and drop rst_core_n in the cycle that ends at reset_cycle
    fork
      begin
        @(posedge clk_reg);
        if (!reg_req || $realtime < second_ns - 2.0 * reg_half_ns - 0.002 || $realtime > second_ns - 2.0 * reg_half_ns + 0.002) begin
          abort($sformatf("bench: %s, reg_clk edge at %0t, not at %0.3f ns", trial, $realtime, second_ns - 2.0 * reg_half_ns));
        end
      end
      begin
        while (core_cycle < reset_cycle - 2) @(negedge clk_core);
        @(posedge clk_core);
        core_reset(length, 1'b0);
      end
    join
    reg_wait(value);
    reg_cycles(4);

    // the value, and the crossing seen from inside
    if (value != SETTLE_WRITTEN && value != SETTLE_RESET) begin
      fail($sformatf("%s returns %0d, neither %0d nor %0d", trial, value, SETTLE_WRITTEN, SETTLE_RESET));
    end else if (value != due) begin
      fail($sformatf("%s returns %0d, not %0d", trial, value, due));
    end
`ifdef FBC_TB_INTERNAL_CHECKS
    check_crossing(trial, 1'b1, value);
`endif

    race_trials++;
    if (value == SETTLE_WRITTEN) race_written++;
    if (value == SETTLE_RESET) race_reset++;
    if (errors != errors_before) race_failed++;
  endtask

  // Each phase is an odd number of picoseconds and each register period an
  // even one, so no reg_clk edge of a read meets a core edge.
  task automatic run_regrace();
    real half_periods [3] = '{1.95, 2.0, 2.05};
    real phases [4] = '{0.075, 0.297, 0.519, 0.741};
    int lengths [3] = '{4, 5, 6};
    int trials_before;
    int failed_before;
    int written_before;
    int reset_before;

`ifdef FBC_TB_INTERNAL_CHECKS
    crossing_watch = 1'b1;
    $display("core cycle %0d: internal checks of the register crossing on", core_cycle);
`endif
    foreach (half_periods[h]) begin
      reg_half_ns = half_periods[h];
      foreach (phases[p]) begin
        trials_before = race_trials;
        failed_before = race_failed;
        written_before = race_written;
        reset_before = race_reset;
        foreach (lengths[k]) begin
          for (int offset = -RACE_BEFORE; offset <= RACE_AFTER; offset++) race_read(offset, lengths[k], phases[p]);
        end
        $display("core cycle %0d: reg_clk %0.2f ns, phase %0.3f ns: %0d reads, %0d of %0d and %0d of %0d, %0d failed",
                 core_cycle, 2.0 * half_periods[h], phases[p], race_trials - trials_before, race_written - written_before,
                 SETTLE_WRITTEN, race_reset - reset_before, SETTLE_RESET, race_failed - failed_before);
      end
    end
    reg_half_ns = 2.0;
`ifdef FBC_TB_INTERNAL_CHECKS
    crossing_watch = 1'b0;
    $display("core cycle %0d: %0d accesses watched inside the crossing, %0d acknowledges held to reg_ack", core_cycle,
             accesses_watched, acknowledge_windows);
`endif
    $display("core cycle %0d: %0d reads of SETTLE across a core reset, %0d failed", core_cycle, race_trials, race_failed);

    // the port and the lanes work as usual after the last reset
    expect_open(release_cycle, "the last core reset of the race");
    reg_expect(REG_SETTLE, SETTLE_RESET, '1);
    traffic_round(0, FAMILY_MIXED);
    drain(4000, "traffic after the core resets");
  endtask

  // register checks as a table: write, or read under a mask
  localparam int CHECKS = 64;
  bit check_write [CHECKS];
  logic [7:0] check_index [CHECKS];
  logic [31:0] check_value [CHECKS];
  logic [31:0] check_mask [CHECKS];
  int check_count = 0;

  function automatic void check_add(input bit write, input logic [7:0] index, input logic [31:0] value,
                                    input logic [31:0] mask);
    check_write[check_count] = write;
    check_index[check_count] = index;
    check_value[check_count] = value;
    check_mask[check_count] = mask;
    check_count++;
  endfunction

  task automatic check_run();
    for (int k = 0; k < check_count; k++) begin
      if (check_write[k]) reg_write(check_index[k], check_value[k]);
      else reg_expect(check_index[k], check_value[k], check_mask[k]);
    end
    check_count = 0;
  endtask

  logic [7:0] unused_index [10] = '{8'h09, 8'h0a, 8'h0f, 8'h10, 8'h11, 8'h21, 8'h41, 8'h81, 8'h88, 8'hff};

  // reset values, read while the tiles restart after the first reset
  function automatic void reset_values();
    check_add(1'b0, REG_ID, ID_VALUE, '1);
    check_add(1'b0, REG_CONTROL, 32'h0, '1);
    check_add(1'b0, REG_STATUS, 32'h0, 32'h0000_000d);
    check_add(1'b0, REG_SETTLE, 32'd256, '1);
    check_add(1'b0, REG_RESET_HOLD, 32'd16, '1);
    check_add(1'b0, REG_STAGGER, 32'd32, '1);
    check_add(1'b0, REG_WAKE_TIMEOUT, 32'hffff, '1);
    check_add(1'b0, REG_HEADERS, 32'h0, '1);
    check_add(1'b0, REG_LINES, 32'h0, '1);
    for (int k = 0; k < 10; k++) check_add(1'b0, unused_index[k], 32'h0, '1);
  endfunction

  // read-write fields and their widths, read-only registers and unused indices
  function automatic void field_checks();
    check_add(1'b0, REG_STATUS, 32'h0000_ff01, '1);
    check_add(1'b1, REG_SETTLE, 32'hffff_ffff, '0);
    check_add(1'b0, REG_SETTLE, 32'h0000_ffff, '1);
    check_add(1'b1, REG_SETTLE, 32'h0000_a5a5, '0);
    check_add(1'b0, REG_SETTLE, 32'h0000_a5a5, '1);
    check_add(1'b1, REG_RESET_HOLD, 32'hffff_ffff, '0);
    check_add(1'b0, REG_RESET_HOLD, 32'h0000_00ff, '1);
    check_add(1'b1, REG_RESET_HOLD, 32'h0000_005a, '0);
    check_add(1'b0, REG_RESET_HOLD, 32'h0000_005a, '1);
    check_add(1'b1, REG_STAGGER, 32'hffff_ffff, '0);
    check_add(1'b0, REG_STAGGER, 32'h0000_00ff, '1);
    check_add(1'b1, REG_STAGGER, 32'h0000_00a5, '0);
    check_add(1'b0, REG_STAGGER, 32'h0000_00a5, '1);
    check_add(1'b1, REG_WAKE_TIMEOUT, 32'hffff_0000, '0);
    check_add(1'b0, REG_WAKE_TIMEOUT, 32'h0000_0000, '1);
    check_add(1'b1, REG_WAKE_TIMEOUT, 32'h0000_5a5a, '0);
    check_add(1'b0, REG_WAKE_TIMEOUT, 32'h0000_5a5a, '1);
    check_add(1'b1, REG_ID, 32'h0, '0);
    check_add(1'b1, REG_HEADERS, 32'hffff_ffff, '0);
    check_add(1'b1, REG_LINES, 32'hffff_ffff, '0);
    check_add(1'b1, REG_STATUS, 32'hffff_fff0, '0);
    for (int k = 0; k < 10; k++) check_add(1'b1, unused_index[k], 32'hffff_ffff, '0);
    check_add(1'b0, REG_ID, ID_VALUE, '1);
    check_add(1'b0, REG_STATUS, 32'h0000_ff01, '1);
    check_add(1'b0, REG_CONTROL, 32'h0, '1);
    check_add(1'b0, REG_SETTLE, 32'h0000_a5a5, '1);
    check_add(1'b0, REG_RESET_HOLD, 32'h0000_005a, '1);
    check_add(1'b0, REG_STAGGER, 32'h0000_00a5, '1);
    check_add(1'b0, REG_WAKE_TIMEOUT, 32'h0000_5a5a, '1);
    for (int k = 0; k < 10; k++) check_add(1'b0, unused_index[k], 32'h0, '1);
  endfunction

  // every register
  task automatic run_regs();
    logic [31:0] value;
    int polls;
    logic [7:0] mask;
    int rise;
    field_checks();
    check_run();
    reg_expect(REG_HEADERS, headers_made, '1);
    reg_expect(REG_LINES, lines_seen, '1);

    // counters follow the traffic, a partial line staying in the cache
    program_timing(40, 3, 200);
    traffic_round(0, FAMILY_MIXED);
    for (int lane = 0; lane < 2; lane++) push_draw(new_draw(lane, tile_at(lane + 4, 1), FAMILY_FLAT), ORDER_RANDOM);
    drain(3000, "register traffic");
    core_cycles(60);
    reg_expect(REG_HEADERS, headers_made, '1);
    reg_expect(REG_LINES, lines_seen, '1);

    // a flush runs while the header stream is held
    hdr_ready_percent = 0;
    flush_window = 1'b1;
    reg_write(REG_CONTROL, 32'h1);
    reg_cycles(20);
    reg_expect(REG_CONTROL, 32'h1, '1);
    hdr_ready_percent = 100;
    flush_and_check();

    // tiles come out of reset one at a time on the wake
    sleep_fully();
    reg_expect(REG_STATUS, 32'h0000_0002, '1);
    set_sleep_req(1'b0);
    reg_cycles(6);
    rail_up(rise);
    mask = 8'h00;
    polls = 0;
    while (mask != 8'hff) begin
      reg_read(REG_STATUS, value);
      if (value[15:8] != mask) begin
        if (value[15:8] != {mask[6:0], 1'b1}) fail($sformatf("tiles out of reset went from %b to %b", mask, value[15:8]));
        mask = value[15:8];
      end
      if (value[15:8] != 8'hff && value[0]) fail("STATUS.awake before every tile is out of reset");
      if (++polls > 600) abort("tiles never all out of reset");
    end
    lanes_closed = 1'b0;
    wait_awake("the restart");

    // status bits set and clear one at a time
    reg_write(REG_WAKE_TIMEOUT, 2);
    set_good(1'b0);
    reg_cycles(8);
    rail_up(rise);
    wait_awake("the rail failed");
    reg_expect(REG_STATUS, 32'h0000_ff05, '1);
    sleep_fully();
    set_sleep_req(1'b0);
    reg_cycles(100);
    reg_expect(REG_STATUS, 32'h0000_000c, 32'h0000_ff0d);
    reg_write(REG_STATUS, 32'h0000_0004);
    reg_expect(REG_STATUS, 32'h0000_0008, 32'h0000_ff0d);
    reg_write(REG_STATUS, 32'h0000_0008);
    reg_expect(REG_STATUS, 32'h0000_0000, 32'h0000_ff0d);
    rail_up(rise);
    wait_awake("the wake time-out");
    lanes_closed = 1'b0;
    reg_expect(REG_STATUS, 32'h0000_ff01, '1);
    traffic_round(2, FAMILY_MIXED);
    drain(3000, "traffic after the register checks");
    flush_and_check();
  endtask

  // header-cache collisions
  task automatic run_hdrcoll();
    int draws [LANES];
    int order [64];
    logic [31:0] value;
    quad_order(ORDER_RANDOM, order);

    // four tiles of one line on lanes 0 to 3 and another tag of the same set on lanes 4 to 7, in lock step
    for (int round = 0; round < 6; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane < 4) draws[lane] = new_draw(lane, tile_at(4 * (round % 3) + lane, round), FAMILY_FLAT);
        else draws[lane] = new_draw(lane, tile_at(4 * (round % 3) + lane - 4, round + 40), FAMILY_FLAT);
        make_draw(draws[0]);
        draw_quads[draws[lane]] = draw_quads[draws[0]];
        draw_made[draws[lane]] = 1'b1;
        push_quads(draws[lane], order, 0, 63);
      end
      drain(3000, "a line in lock step");
    end

    // partial lines evicted by other tags of their sets
    for (int round = 0; round < 4; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        push_draw(new_draw(lane, tile_at(lane % 2 + 4 * (lane / 2), 60 + round), FAMILY_MIXED), ORDER_SUBBLOCK);
      end
      drain(3000, "partial lines");
    end

    // one header in each of the 64 sets, then another tag in each, then a flush
    for (int round = 0; round < 16; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        push_draw(new_draw(lane, tile_at(4 * (8 * (round % 8) + lane) + round / 8, 300 + round / 8), FAMILY_FLAT), ORDER_RANDOM);
      end
    end
    drain(6000, "one tile in every set");
    flush_and_check();

    // a flush in the middle of traffic
    for (int row = 0; row < 6; row++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        push_draw(new_draw(lane, tile_at(lane + 8 * (row % 2), 80 + row / 2), FAMILY_MIXED), ORDER_RANDOM);
      end
    end
    wait_accepted(total_accepted() + 64 * LANES);
    flush_window = 1'b1;
    reg_write(REG_CONTROL, 32'h1);
    do reg_read(REG_CONTROL, value); while (value[0]);
    flush_window = 1'b0;
    drain(6000, "traffic around a flush");
    flush_and_check();

    // the header-cache model's traces
    case_drawn_twice();
    case_refill_after_eviction(9);
    for (int k = 0; k < 4; k++) case_eviction_data(17 + k, 5 * (1 << k));
    case_flush_after_grant(40);
  endtask

  // the single write-back of a line since a log mark, with its strobes and headers
  task automatic expect_line(input int mark, input string what, input logic [HDR_LINE_W-1:0] line,
                             input logic [3:0] strobes, input logic [HDR_W-1:0] headers [4], output int entry);
    int count;
    count = 0;
    entry = -1;
    for (int k = mark; k < log_count; k++) begin
      if (log_line[k % LOG] == line) begin
        count++;
        if (entry < 0) entry = k;
      end
    end
    if (count != 1) fail($sformatf("%s: line %h written back %0d times, expected once", what, line, count));
    if (entry >= 0) begin
      $display("core cycle %0d: %s, line %h written back with strobes %b", core_cycle, what, line, log_strobes[entry % LOG]);
      if (log_strobes[entry % LOG] != strobes) begin
        fail($sformatf("%s: line %h written back with strobes %b, expected %b", what, line, log_strobes[entry % LOG], strobes));
      end
      for (int b = 0; b < 4; b++) begin
        if (strobes[b] && log_data[entry % LOG][b] != headers[b]) begin
          fail($sformatf("%s: line %h beat %0d carries %h, expected %h", what, line, b, log_data[entry % LOG][b], headers[b]));
        end
      end
    end
  endtask

  // the same tile drawn twice at once with other pixels: the cache keeps the later header
  task automatic case_drawn_twice();
    int first [2];
    int second [2];
    int mark;
    int entry;
    logic [HDR_W-1:0] headers [4];
    mark = log_count;
    for (int k = 0; k < 2; k++) begin
      first[k] = new_draw(5 + k, tile_at(4 * (23 + k) + 2, 74), k == 0 ? FAMILY_FLAT : FAMILY_NOISE);
      second[k] = new_draw(5 + k, tile_at(4 * (23 + k) + 2, 74), k == 0 ? FAMILY_NOISE : FAMILY_FLAT);
      push_draw(first[k], ORDER_RANDOM);
      push_draw(second[k], ORDER_RANDOM);
    end
    drain(3000, "a tile drawn twice at once");
    flush_and_check();
    for (int k = 0; k < 2; k++) begin
      headers = '{'0, '0, draw_header[second[k]], '0};
      expect_line(mark, "tile drawn twice at once", draw_tile[second[k]][TILE_INDEX_W-1:2], 4'b0100, headers, entry);
    end
  endtask

  // X at place 0, then Y at place 1 of another tag while hdr_ready is low, then a header of Y's line at place 0
  task automatic case_refill_after_eviction(input int set);
    int older;
    int evicting;
    int refill;
    int mark;
    int first_entry;
    int second_entry;
    logic [HDR_W-1:0] headers [4];
    older = new_draw(0, tile_at(4 * set, 70), FAMILY_MIXED);
    evicting = new_draw(1, tile_at(4 * set + 1, 71), FAMILY_MIXED);
    refill = new_draw(2, tile_at(4 * set, 71), FAMILY_MIXED);
    mark = log_count;
    push_draw(older, ORDER_RANDOM);
    drain(3000, "header X at place 0");
    wait_headers();
    hdr_ready_percent = 0;
    push_draw(evicting, ORDER_RANDOM);
    drain(3000, "header Y of another tag at place 1");
    core_cycles(40);
    push_draw(refill, ORDER_RANDOM);
    drain(3000, "a header of the line of Y at place 0");
    core_cycles(40);
    hdr_ready_percent = 100;
    flush_and_check();
    headers = '{draw_header[older], '0, '0, '0};
    expect_line(mark, "line evicted while hdr_ready was low", draw_tile[older][TILE_INDEX_W-1:2], 4'b0001, headers, first_entry);
    headers = '{draw_header[refill], draw_header[evicting], '0, '0};
    expect_line(mark, "line filled again after the eviction", draw_tile[evicting][TILE_INDEX_W-1:2], 4'b0011, headers,
                second_entry);
    if (first_entry >= 0 && second_entry >= 0 && second_entry < first_entry) begin
      fail("the evicting line was written back before the line it evicted");
    end
  endtask

  // X at place 1, then Y of another tag at place 1 with hdr_ready low for a while
  task automatic case_eviction_data(input int set, input int hold);
    int older;
    int evicting;
    int mark;
    int entry;
    logic [HDR_W-1:0] headers [4];
    older = new_draw(3, tile_at(4 * set + 1, 72), FAMILY_MIXED);
    evicting = new_draw(4, tile_at(4 * set + 1, 73), FAMILY_MIXED);
    mark = log_count;
    push_draw(older, ORDER_RANDOM);
    drain(3000, "header X at place 1");
    wait_headers();
    hdr_ready_percent = 0;
    push_draw(evicting, ORDER_RANDOM);
    drain(3000, "header Y of another tag at place 1");
    core_cycles(hold);
    hdr_ready_percent = 100;
    flush_and_check();
    headers = '{'0, draw_header[older], '0, '0};
    expect_line(mark, $sformatf("line evicted with hdr_ready low %0d cycles after the body", hold),
                draw_tile[older][TILE_INDEX_W-1:2], 4'b0010, headers, entry);
    headers = '{'0, draw_header[evicting], '0, '0};
    expect_line(mark, "evicting line", draw_tile[evicting][TILE_INDEX_W-1:2], 4'b0010, headers, entry);
  endtask

  // a flush written at a sweep of delays after the last quad of a tile, so that one lands just after the header's grant
  task automatic case_flush_after_grant(input int steps);
    int stuck;
    int tile_draw;
    int polls;
    int counted;
    int held;
    bit waiting;
    logic [31:0] inserted;
    logic [31:0] value;
    string outcomes;
    counted = 0;
    held = 0;
    outcomes = "";
    for (int step = 0; step < steps; step++) begin

      // a line that the flush stalls on while hdr_ready is low
      stuck = new_draw(7, tile_at(4 * 40 + 3, 80 + step), FAMILY_FLAT);
      push_draw(stuck, ORDER_RANDOM);
      drain(3000, "a line for the flush to stall on");
      wait_headers();
      hdr_ready_percent = 0;

      // a header of an empty set, and the flush some cycles after the tile's last quad
      tile_draw = new_draw(0, tile_at(step % 4, 80 + step), FAMILY_FLAT);
      push_draw(tile_draw, ORDER_SUBBLOCK);
      command(OP_WAIT_RECEIVED, tile_draw, 64, "");
      core_cycles(step);
      flush_window = 1'b1;
      reg_write(REG_CONTROL, 32'h1);
      reg_read(REG_HEADERS, inserted);
      hdr_ready_percent = 100;
      polls = 0;
      do begin
        reg_read(REG_CONTROL, value);
        if (++polls > 200) abort("CONTROL.flush never cleared");
      end while (value[0]);
      flush_window = 1'b0;

      // A header counted while the flush stalled was in the cache before the
      // flush ended, so that flush must have written its line back.
      waiting = 1'b0;
      for (int p = 0; p < PENDING; p++) begin
        if (pending_valid[p] && pending_header[p] == draw_header[stuck]) begin
          fail($sformatf("header of tile %h was in the cache before the flush but not written back by it", draw_tile[stuck]));
        end
        if (pending_valid[p] && pending_header[p] == draw_header[tile_draw]) waiting = 1'b1;
      end
      if (inserted == headers_made) begin
        counted++;
        outcomes = {outcomes, waiting ? "x" : "c"};
        if (waiting) begin
          fail($sformatf("flush %0d cycles after the last quad: header of tile %h was counted in HEADERS during the flush, but its line was not written back before CONTROL.flush read 0",
                         step, draw_tile[tile_draw]));
        end
      end else begin
        held++;
        outcomes = {outcomes, "h"};
      end
      drain(3000, "the tile around the flush");
      flush_and_check();
    end
    $display("core cycle %0d: flush after a grant, header counted during the flush in %0d of %0d steps, held in %0d",
             core_cycle, counted, steps, held);
    $display("  by step (h held, c counted and written back, x counted and left): %s", outcomes);
  endtask

  // Flat and raw tiles give the shortest and longest bodies, mixed ones the
  // spread of subblock sizes between them
  function automatic family_t queue_family();
    case ($urandom_range(0, 3))
      0: return FAMILY_FLAT;
      1: return FAMILY_NOISE;
      default: return FAMILY_MIXED;
    endcase
  endfunction

  // Header lines pile up behind a held hdr_ready and then leave under a
  // random ready. Each pair of lines has complementary tags and sets, so two
  // neighbouring beats from different lines differ in every address and tile
  // index bit, and the tile families vary sizes and lengths from beat to beat.
  task automatic run_hdrqueue();
    localparam int PAIRS = 10;
    logic [HDR_LINE_W-1:0] line;
    logic [3:0] places;
    int set_step;
    int lines_before;
    int unchanged;
    hdr_watch = 1'b1;
    hdr_watched = 0;
    hdr_changed = '0;
    set_step = 2 * $urandom_range(0, 15) + 1;

    // let the first traffic's lines out
    wait_headers();
    core_cycles(100);

    // complete lines, even lines on lanes 0 to 3 and odd lines on lanes 4 to 7, place p on lane p of its group
    lines_before = lines_seen;
    hdr_ready_percent = 0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      line = {16'($urandom), 1'b0, 5'(pair * set_step)};
      for (int half = 0; half < 2; half++) begin
        for (int place = 0; place < 4; place++) begin
          push_draw(new_draw(4 * half + place, {half == 0 ? line : ~line, 2'(place)}, queue_family()), ORDER_SUBBLOCK);
        end
      end
    end
    core_cycles(1500);
    $display("core cycle %0d: hdr_ready held low, %0d headers made, %0d lines written back", core_cycle, headers_made,
             lines_seen - lines_before);
    hdr_ready_percent = 50;
    drain(8000, "complete lines behind a held hdr_ready");
    wait_headers();
    core_cycles(200);
    if (pending_count() != 0) fail($sformatf("%0d headers of complete lines not written back", pending_count()));
    if (lines_seen - lines_before != 2 * PAIRS) fail($sformatf("%0d lines written back, expected %0d", lines_seen - lines_before, 2 * PAIRS));

    // partial lines of the same kind, written back by a flush that starts while hdr_ready is low
    for (int pair = 0; pair < PAIRS; pair++) begin
      line = {16'($urandom), 1'b0, 5'(pair * set_step + 16)};
      for (int half = 0; half < 2; half++) begin
        places = 4'($urandom_range(1, 14));
        for (int place = 0; place < 4; place++) begin
          if (places[place]) push_draw(new_draw(4 * half + place, {half == 0 ? line : ~line, 2'(place)}, queue_family()), ORDER_RANDOM);
        end
      end
    end
    drain(6000, "partial lines");
    wait_headers();
    hdr_ready_percent = 0;
    flush_window = 1'b1;
    reg_write(REG_CONTROL, 32'h1);
    reg_cycles(20);
    hdr_ready_percent = 50;
    flush_and_check();
    hdr_ready_percent = 100;
    hdr_watch = 1'b0;

    // Every output bit must have changed between neighbouring beats, except
    // hdr_data[103], which the header format holds at zero.
    unchanged = 0;
    for (int b = 0; b < HDR_PAYLOAD_W; b++) begin
      if (!hdr_changed[b] && b != HDR_ADDR_W + 2 + 103) begin
        unchanged++;
        fail($sformatf("stimulus: bit %0d of {hdr_data, hdr_addr, hdr_strobe, hdr_last} never changed between neighbouring beats", b));
      end
    end
    $display("core cycle %0d: %0d header beats taken, %0d of %0d output bits changed between neighbouring beats", core_cycle,
             hdr_watched, HDR_PAYLOAD_W - unchanged - 1, HDR_PAYLOAD_W - 1);
  endtask

  // ---------------------------------------------------------------------------
  // main sequence

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($urandom(seed));
    for (int lane = 0; lane < LANES; lane++) begin
      queue_head[lane] = 0;
      queue_tail[lane] = 0;
      valid_percent[lane] = 100;
      ready_percent[lane] = 100;
      third_waiting[lane] = 1'b0;
      third_accepted[lane] = 0;
      ready_low_since[lane] = -1;
      hold_last[lane] = 1'b0;
      offer_from[lane] = 0;
      active_count[lane] = 0;
      lane_mid[lane] = -1;
      accepted[lane] = 0;
      beats_taken[lane] = 0;
      stall_cycles[lane] = 0;
      body_was_waiting[lane] = 1'b0;
      body_was_payload[lane] = '0;
    end
    for (int p = 0; p < PENDING; p++) pending_valid[p] = 1'b0;
    $display("fbc_top_tb: test %s seed %0d ENTRIES %0d, core period %0.3f ns", test_name, seed, ENTRIES, period_ns);

    // both resets from the start for six register cycles, pwr_good already high, a quad waiting on every lane
    reg_cycles(6);
    #(period_ns * 0.3);
    rst_reg_n = 1'b1;
    core_cycles(8);
    for (int lane = 0; lane < LANES; lane++) push_draw(new_draw(lane, tile_at(lane, 200), FAMILY_MIXED), ORDER_RANDOM);
    #(period_ns * 0.3);
    rst_core_n = 1'b1;
    release_cycle = core_cycle;
    reg_cycles(4);
    power_checks = 1'b1;
    if (test_name == "regs") begin
      reset_values();
      fork
        check_run();
        expect_open(release_cycle, "the first reset");
      join
    end else begin
      expect_open(release_cycle, "the first reset");
    end
    drain(3000, "first traffic");

    case (test_name)
      "workload": run_workload();
      "frame": run_frame();
      "orders": run_orders();
      "backpressure": run_backpressure();
      "sleep": run_sleep();
      "resets": run_resets();
      "regreset": run_regreset();
      "regrace": run_regrace();
      "regs": run_regs();
      "hdrcoll": run_hdrcoll();
      "hdrqueue": run_hdrqueue();
      "drain_lanes_last": run_drain_lanes_last();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    for (int lane = 0; lane < LANES; lane++) begin
      $display("fbc_top_tb: lane %0d took %0d quads and gave %0d body beats", lane, accepted[lane], beats_taken[lane]);
    end
    $display("fbc_top_tb: %0d tiles drawn, %0d lines written back, %0d core cycles", draw_count, lines_seen, core_cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #200us;
    $display("BENCH FAIL: watchdog at %0t", $realtime);
    $finish;
  end

endmodule
