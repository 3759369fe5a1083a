// Single-port SRAM macro model, 64 x 21

module fakeram7_64x21 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [5:0]  addr_in,
  input  wire [20:0] wd_in,
  output reg  [20:0] rd_out
);

  reg [20:0] memory [0:63];

  // A write stores wd_in as it is and leaves rd_out unchanged. A read loads
  // rd_out after the edge. The output holds while ce_in is low.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
