// Scan chain checker

module scan_chain_check #(
  parameter int CHAIN = 0,
  parameter int HISTORY = 65536
) (
  input  logic clk,
  input  int   length,
  input  logic invert,
  output logic scan_in,
  input  logic scan_out,
  output int   checked,
  output int   mismatches,
  output int   unknowns,
  output int   first_error
);

  logic [31:0] state;
  logic        sent [HISTORY];
  logic        expected;
  int          edges;

  // Advance a 32-bit xorshift generator, one pattern bit a cycle
  function automatic logic [31:0] advance(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // Drive the first bit before the first rising edge
  initial begin
    state = 32'h2545f491 ^ (32'(CHAIN + 1) * 32'h9e3779b9);
    checked = 0;
    mismatches = 0;
    unknowns = 0;
    first_error = -1;
    edges = 0;
    sent[0] = state[0];
    scan_in = state[0];
  end

  // Between edges, compare the output with the bit sent length edges ago,
  // then drive the next bit
  always @(negedge clk) begin
    edges = edges + 1;
    if (length > 0 && edges >= length) begin
      expected = sent[(edges - length) % HISTORY] ^ invert;
      checked = checked + 1;
      if (scan_out !== 1'b0 && scan_out !== 1'b1) begin
        unknowns = unknowns + 1;
      end else if (scan_out !== expected) begin
        mismatches = mismatches + 1;
      end
      if (scan_out !== expected && first_error < 0) begin
        first_error = edges;
      end
    end
    state = advance(state);
    sent[edges % HISTORY] = state[0];
    scan_in = state[0];
  end

endmodule
