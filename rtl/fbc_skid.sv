// Register slice with skid entry

module fbc_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             accept,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             busy
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             load_out;
  logic             in_taken;
  logic             skid_valid_next;
  logic             out_load;
  logic             out_clock_enable;
  logic             skid_clock_enable;
  logic             skid_load;
  logic             out_clk;
  logic             skid_clk;

  assign load_out = out_ready || !out_valid;
  assign in_taken = in_valid && in_ready;
  assign skid_valid_next = !load_out && (skid_valid || in_taken);
  assign busy = out_valid || skid_valid;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (load_out) begin
        out_valid <= skid_valid || in_taken;
      end
      skid_valid <= skid_valid_next;
      in_ready <= accept && !skid_valid_next;
    end
  end

  // Gate the data registers' clocks from registered state alone. A port's
  // valid or ready reaches a clock gate too late, because the gate is
  // clocked ahead of its flops by its own subtree, so the exact load
  // conditions, which hold port terms, select hold muxes instead. Only valid
  // data is loaded, so no flop takes an unknown value from an idle input.
  assign out_load = load_out && (skid_valid || in_valid);
  assign out_clock_enable = in_ready || skid_valid;
  assign skid_load = !skid_valid && in_valid;
  assign skid_clock_enable = !skid_valid;

  fbc_icg u_out_icg (
    .clk         (clk),
    .enable      (out_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  fbc_icg u_skid_icg (
    .clk         (clk),
    .enable      (skid_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  // output register
  always_ff @(posedge out_clk) begin
    if (out_load) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

  // skid entry
  always_ff @(posedge skid_clk) begin
    if (skid_load) begin
      skid_data <= in_data;
    end
  end

endmodule
