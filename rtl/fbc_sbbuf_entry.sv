// Subblock buffer entry

module fbc_sbbuf_entry (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         raw_write,
  input  logic [1:0]   raw_beat,
  input  logic [127:0] raw_data,
  input  logic [28:0]  meta_data,
  input  logic         final_write,
  input  logic [543:0] residual,
  input  logic [33:0]  minimum,
  input  logic [33:0]  keep,
  input  logic         size_write,
  input  logic [5:0]   size,
  output logic [511:0] raw,
  output logic [543:0] planes,
  output logic [33:0]  entry_minimum,
  output logic [33:0]  entry_keep,
  output logic [5:0]   entry_size,
  output logic [28:0]  entry_meta
);

  logic final_clk;

  // gate each raw quad on its own write, so its flops need no hold path
  for (genvar q = 0; q < 4; q++) begin : g_quad
    logic         quad_clk;
    logic [127:0] quad_raw;

    fbc_icg u_icg (
      .clk         (clk),
      .enable      (raw_write && raw_beat == 2'(q)),
      .test_enable (scan_en),
      .gated_clk   (quad_clk)
    );

    always_ff @(posedge quad_clk) begin
      quad_raw <= raw_data;
    end

    assign raw[128*q +: 128] = quad_raw;

    if (q == 0) begin : g_meta
      always_ff @(posedge quad_clk) begin
        entry_meta <= meta_data;
      end
    end
  end

  // store residual planes, minimums and keep masks
  fbc_icg u_final_icg (
    .clk         (clk),
    .enable      (final_write),
    .test_enable (scan_en),
    .gated_clk   (final_clk)
  );

  always_ff @(posedge final_clk) begin
    planes <= residual;
    entry_minimum <= minimum;
    entry_keep <= keep;
  end

  always_ff @(posedge clk) begin
    if (size_write) begin
      entry_size <= size;
    end
  end

endmodule
