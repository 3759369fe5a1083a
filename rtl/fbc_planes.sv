// Channel minimums and bit planes

module fbc_planes (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic [1:0]   beat_quad,
  input  logic [135:0] channels,
  input  logic         finalize,
  output logic [33:0]  minimum,
  output logic [543:0] residual,
  output logic [33:0]  keep,
  output logic [5:0]   size
);

  logic [135:0] collected [4];
  logic [1:0]   keep_counts [12];
  logic [5:0]   planes_kept;
  logic [5:0]   coded_size;

  // hold the subblock's four transformed quads, each behind its own clock gate.
  // Quad 0 of the next subblock lands the cycle after the residual cycle, so
  // one copy is enough at full rate.
  for (genvar q = 0; q < 4; q++) begin : g_quad
    logic         gated_clk;
    logic [135:0] held;

    fbc_icg u_icg (
      .clk         (clk),
      .enable      (beat_valid && beat_quad == 2'(q)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      held <= channels;
    end

    assign collected[q] = held;
  end

  for (genvar c = 0; c < 4; c++) begin : g_channel
    localparam int WIDTH = (c == 1 || c == 2) ? 9 : 8;
    localparam int FIELD = (c == 0) ? 0 : (c == 1) ? 8 : (c == 2) ? 17 : 26;
    localparam int PLANE = (c == 0) ? 0 : (c == 1) ? 128 : (c == 2) ? 272 : 416;

    logic [WIDTH-1:0] candidate [5];
    logic [4:0]       lower [5];
    logic [4:0]       chosen;
    logic [WIDTH-1:0] smallest;
    logic [WIDTH-1:0] running;

    for (genvar p = 0; p < 4; p++) begin : g_value
      assign candidate[p] = channels[34*p + FIELD +: WIDTH];
    end

    assign candidate[4] = running;

    // compare every pair at once, a pixel beating the old minimum on beat 0
    always_comb begin
      for (int k = 0; k < 5; k++) begin
        lower[k] = 5'd0;
        for (int j = 0; j < 5; j++) begin
          if (j > k) begin
            lower[k][j] = candidate[k] <= candidate[j];
          end
        end
        if (k < 4 && beat_quad == 2'd0) begin
          lower[k][4] = 1'b1;
        end
      end
    end

    // pick the one candidate that beats all others, ties going to the lower index
    always_comb begin
      smallest = '0;
      for (int k = 0; k < 5; k++) begin
        chosen[k] = 1'b1;
        for (int j = 0; j < 5; j++) begin
          if (j > k) begin
            chosen[k] = chosen[k] & lower[k][j];
          end
          if (j < k) begin
            chosen[k] = chosen[k] & !lower[j][k];
          end
        end
        smallest = smallest | (candidate[k] & {WIDTH{chosen[k]}});
      end
    end

    always_ff @(posedge clk) begin
      if (beat_valid) begin
        running <= smallest;
      end
    end

    assign minimum[FIELD +: WIDTH] = running;

    // subtract the minimum from every pixel, giving bit planes
    for (genvar i = 0; i < 16; i++) begin : g_pixel
      localparam int QUAD = 2 * (i / 8) + (i / 2) % 2;
      localparam int LANE = 2 * ((i / 4) % 2) + i % 2;

      logic [WIDTH-1:0] difference;

      assign difference = collected[QUAD][34*LANE + FIELD +: WIDTH] - running;

      for (genvar j = 0; j < WIDTH; j++) begin : g_bit
        assign residual[PLANE + 16*j + i] = difference[j];
      end
    end

    // keep each plane that is not zero
    for (genvar j = 0; j < WIDTH; j++) begin : g_keep
      assign keep[FIELD + j] = |residual[PLANE + 16*j +: 16];
    end
  end

  // count the keep mask in threes at the planes edge to shorten the size path
  always_ff @(posedge clk) begin
    if (finalize) begin
      for (int t = 0; t < 11; t++) begin
        keep_counts[t] <= {1'b0, keep[3*t]} + {1'b0, keep[3*t+1]} + {1'b0, keep[3*t+2]};
      end
      keep_counts[11] <= {1'b0, keep[33]};
    end
  end

  always_comb begin
    planes_kept = 6'd0;
    for (int t = 0; t < 12; t++) begin
      planes_kept = planes_kept + {4'd0, keep_counts[t]};
    end
  end

  // fall back to raw at 32 words or more
  assign coded_size = planes_kept + 6'd5;
  assign size = coded_size[5] ? 6'd32 : coded_size;

endmodule
