// Tile output clamp

module fbc_clamp #(
  parameter int WIDTH = 206
) (
  input  logic             clamp_enable,
  input  logic             test_mode,
  input  logic [WIDTH-1:0] tile_out,
  output logic [WIDTH-1:0] held_out
);

  logic pass;

  assign pass = !clamp_enable || test_mode;

  // Build the clamps from kit AND cells, so that they stay one gate per tile
  // output and the power intent can name them
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_gate
    AND2x2_ASAP7_75t_R u_and (
      .A (tile_out[bit_index]),
      .B (pass),
      .Y (held_out[bit_index])
    );
  end

endmodule
