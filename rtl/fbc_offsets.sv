// Body offsets and tile headers

module fbc_offsets (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [28:0]  meta,
  input  logic [5:0]   size,
  output logic         hold,
  output logic [5:0]   offset,
  output logic         final_subblock,
  input  logic [1:0]   header_sent,
  output logic [1:0]   header_full,
  output logic [127:0] header [2]
);

  logic [6:0]  running_offset [2];
  logic [89:0] sizes [2];
  logic [23:0] tile;
  logic [3:0]  subblock;
  logic        slot;
  logic [2:0]  beats;
  logic [6:0]  offset_next;

  assign tile = meta[23:0];
  assign subblock = meta[27:24];
  assign slot = meta[28];

  // count whole beats, subblock 0 opening the context
  assign beats = 3'(({1'b0, size} + 7'd7) >> 3);
  assign offset = (subblock == 4'd0) ? 6'd0 : running_offset[slot][5:0];
  assign offset_next = {1'b0, offset} + {4'd0, beats};
  assign final_subblock = subblock == 4'd15;

  // hold the last subblock while the slot's previous header waits
  assign hold = final_subblock && header_full[slot];

  // clear the contexts on reset, so that a tile cut short by a restart
  // still gives known offsets and header sizes
  for (genvar z = 0; z < 2; z++) begin : g_slot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        running_offset[z] <= 7'd0;
      end else if (start && slot == z) begin
        running_offset[z] <= offset_next;
      end
    end

    for (genvar s = 0; s < 15; s++) begin : g_size
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          sizes[z][6*s +: 6] <= 6'd0;
        end else if (start && slot == z && subblock == s) begin
          sizes[z][6*s +: 6] <= size;
        end
      end
    end

    // finish the tile header
    always_ff @(posedge clk) begin
      if (start && slot == z && final_subblock) begin
        header[z] <= {tile, 1'b0, offset_next, size, sizes[z]};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        header_full[z] <= 1'b0;
      end else if (start && slot == z && final_subblock) begin
        header_full[z] <= 1'b1;
      end else if (header_sent[z]) begin
        header_full[z] <= 1'b0;
      end
    end
  end

endmodule
