// Reset synchronizer

module fbc_rst_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  // Sample the reset as data. The scan flops of the kit have no asynchronous
  // reset, so assertion is also seen two edges late while the clock runs.
  fbc_sync2_noreset u_sync (
    .clk      (clk),
    .data_in  (rst_in_n),
    .data_out (rst_out_n)
  );

endmodule
