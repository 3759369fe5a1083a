// Header path register in one spine segment

module fbc_spine_stage
  import fbc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,
  input  logic                    request_in,
  input  logic                    valid_in,
  input  logic [HDR_SERIAL_W-1:0] data_in,
  output logic                    request_out,
  output logic                    valid_out,
  output logic [HDR_SERIAL_W-1:0] data_out,
  input  logic                    grant_in,
  output logic                    grant_out
);

  logic data_clk;

  // toward the cache
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_out <= 1'b0;
      valid_out <= 1'b0;
    end else begin
      request_out <= request_in;
      valid_out <= valid_in;
    end
  end

  // load beats only
  fbc_icg u_data_icg (
    .clk         (clk),
    .enable      (valid_in),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_out <= data_in;
  end

  // toward the tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_out <= 1'b0;
    end else begin
      grant_out <= grant_in;
    end
  end

endmodule
