// YCoCg-R transform

module fbc_ycocg (
  input  logic         clk,
  input  logic         enable,
  input  logic [127:0] quad,
  output logic [135:0] channels
);

  logic [135:0] transformed;

  for (genvar p = 0; p < 4; p++) begin : g_pixel
    logic [7:0] red;
    logic [7:0] green;
    logic [7:0] blue;
    logic [7:0] alpha;
    logic [8:0] co;
    logic [7:0] temp;
    logic [8:0] cg;
    logic [7:0] luma;

    assign red = quad[32*p +: 8];
    assign green = quad[32*p + 8 +: 8];
    assign blue = quad[32*p + 16 +: 8];
    assign alpha = quad[32*p + 24 +: 8];

    // B + (Co >>> 1) equals (R + B) >> 1, and t + (Cg >>> 1) equals (G + t) >> 1,
    // so each pair of lifting steps runs side by side
    assign co = {1'b0, red} - {1'b0, blue};
    assign temp = 8'(({1'b0, red} + {1'b0, blue}) >> 1);
    assign cg = {1'b0, green} - {1'b0, temp};
    assign luma = 8'(({1'b0, green} + {1'b0, temp}) >> 1);

    // bias Co and Cg by 256
    assign transformed[34*p +: 34] = {alpha, ~cg[8], cg[7:0], ~co[8], co[7:0], luma};
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      channels <= transformed;
    end
  end

endmodule
