// Header path arbiter

module fbc_hdr_arb
  import fbc_pkg::*;
#(
  parameter logic [3*LANES-1:0] SPINE_STAGES = '0,
  parameter int                 DEPTH = 3,
  localparam int                COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [LANES-1:0]   lane_request,
  input  logic [LANES-1:0]   lane_done,
  input  logic [COUNT_W-1:0] stored,
  input  logic               hold,
  input  logic               clear,
  output logic [LANES-1:0]   lane_grant,
  output logic               outstanding
);

  // Leave one spare cycle between the beat windows of two grants
  localparam logic [3:0] WINDOW = 4'd5;

  logic [3:0]         reserve;
  logic [COUNT_W-1:0] pending;
  logic [LANES-1:0]   waiting;
  logic [LANES-1:0]   done_seen;
  logic [LANES-1:0]   candidate;
  logic [LANES-1:0]   window_open;
  logic [2:0]         last;
  logic [2:0]         pick;
  logic               found;
  logic               room;
  logic               grant_now;

  // A lane's beats may arrive once the window of the last grant has closed.
  // Every tile answers a grant after the same delay, so only the spine
  // stages of each lane differ.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_candidate
    assign candidate[lane] = lane_request[lane] && !waiting[lane];
    assign window_open[lane] = reserve <= 4'(2 * SPINE_STAGES[3*lane +: 3]);
  end

  // Pick the next requesting lane after the last grant and wait for its
  // window. Skipping to a lane whose window opens sooner would let the lanes
  // far from the cache starve the near ones.
  always_comb begin
    found = 1'b0;
    pick = last;
    for (int step = 1; step <= LANES; step++) begin
      if (!found && candidate[last + 3'(step)]) begin
        found = 1'b1;
        pick = last + 3'(step);
      end
    end
  end

  assign room = stored + pending < COUNT_W'(DEPTH);
  assign grant_now = found && window_open[pick] && room && !hold;
  assign outstanding = pending != '0;

  // grants and their windows
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      lane_grant <= '0;
      waiting <= '0;
      done_seen <= '0;
      pending <= '0;
      reserve <= 4'd0;
    end else begin
      lane_grant <= grant_now ? (LANES'(1) << pick) : '0;
      done_seen <= lane_done;
      waiting <= (waiting & ~done_seen) | (grant_now ? (LANES'(1) << pick) : '0);
      pending <= pending + COUNT_W'(grant_now) - COUNT_W'(|lane_done);
      if (grant_now) begin
        reserve <= 4'(2 * SPINE_STAGES[3*pick +: 3]) + WINDOW - 4'd1;
      end else if (reserve != 4'd0) begin
        reserve <= reserve - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 3'(LANES - 1);
    end else if (grant_now) begin
      last <= pick;
    end
  end

endmodule
