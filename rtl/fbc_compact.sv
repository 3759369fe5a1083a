// Plane compactor

module fbc_compact (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         advance,
  input  logic         read_valid,
  input  logic [1:0]   read_channel,
  input  logic [143:0] read_words,
  input  logic [33:0]  read_keep,
  input  logic [33:0]  read_minimum,
  input  logic [23:0]  subblock_tile,
  input  logic [5:0]   subblock_offset,
  input  logic [5:0]   subblock_size,
  input  logic         subblock_final,
  output logic         descriptor_full,
  output logic         emit_valid,
  output logic [127:0] emit_data,
  output logic [29:0]  emit_addr,
  output logic [7:0]   emit_strobe,
  output logic         emit_last,
  output logic         busy
);

  localparam int ACCUMULATOR_WORDS = 24;
  localparam int PACKED_WORDS = 13;

  logic [8:0]            read_channel_keep;
  logic [8:0][3:0]       read_rank;
  logic [3:0]            read_count;
  logic                  channel_valid;
  logic [143:0]          channel_words;
  logic [8:0]            channel_keep;
  logic [8:0][3:0]       channel_rank;
  logic [3:0]            channel_count;
  logic [67:0]           channel_fields;
  logic                  channel_header;
  logic                  channel_last;

  logic [8:0][15:0]      gathered;
  logic [207:0]          packed_next;
  logic [3:0]            count_next;
  logic                  packed_valid;
  logic [207:0]          packed_words;
  logic [3:0]            packed_count;
  logic                  packed_last;

  logic [15:0]  accumulator [ACCUMULATOR_WORDS];
  logic [15:0]  accumulator_next [ACCUMULATOR_WORDS];
  logic [4:0]   fill;
  logic         emit;
  logic [4:0]   base;
  logic [4:0]   sum;
  logic [4:0]   fill_next;

  logic [36:0]  descriptor [2];
  logic [1:0]   descriptor_valid;
  logic [1:0]   shifted_valid;
  logic [1:0]   valid_next;
  logic [36:0]  incoming;
  logic         push;
  logic         pop;
  logic [1:0]   head_beat;
  logic [23:0]  head_tile;
  logic [5:0]   head_offset;
  logic [5:0]   head_size;
  logic         head_final;
  logic [4:0]   size_less_one;
  logic         head_last_beat;

  // select the keep bits of the channel being read
  always_comb begin
    case (read_channel)
      2'd0:    read_channel_keep = {1'b0, read_keep[7:0]};
      2'd1:    read_channel_keep = read_keep[16:8];
      2'd2:    read_channel_keep = read_keep[25:17];
      default: read_channel_keep = {1'b0, read_keep[33:26]};
    endcase
    if (subblock_size[5]) begin
      read_channel_keep = 9'h0ff;
    end
  end

  // rank kept planes while reading, ahead of the gather
  always_comb begin
    read_count = 4'd0;
    for (int j = 0; j < 9; j++) begin
      read_rank[j] = read_count;
      read_count = read_count + {3'd0, read_channel_keep[j]};
    end
  end

  // capture one channel a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_valid <= 1'b0;
    end else if (advance) begin
      channel_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      channel_words <= read_words;
      channel_keep <= read_channel_keep;
      channel_rank <= read_rank;
      channel_count <= read_count;
      channel_header <= read_channel == 2'd0 && !subblock_size[5];
      channel_last <= read_channel == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && read_channel == 2'd0) begin
      channel_fields <= {read_keep, read_minimum};
    end
  end

  // gather kept planes to the front
  always_comb begin
    for (int k = 0; k < 9; k++) begin
      gathered[k] = 16'd0;
      for (int j = 0; j < 9; j++) begin
        if (j >= k && channel_keep[j] && channel_rank[j] == k[3:0]) begin
          gathered[k] = gathered[k] | channel_words[16*j +: 16];
        end
      end
    end
  end

  // put the minimums and keep masks ahead of the Y planes
  always_comb begin
    if (channel_header) begin
      packed_next = {gathered[7:0], 12'd0, channel_fields};
      count_next = channel_count + 4'd5;
    end else begin
      packed_next = {64'd0, gathered};
      count_next = channel_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packed_valid <= 1'b0;
    end else if (advance) begin
      packed_valid <= channel_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      packed_words <= packed_next;
      packed_count <= count_next;
      packed_last <= channel_last;
    end
  end

  // emit the front beat once it is whole. The fill pointer reaches 23 at most
  // (two waiting beats and a partial one), so 24 words never overflow.
  assign emit = fill >= 5'd8;
  assign base = emit ? fill - 5'd8 : fill;

  for (genvar i = 0; i < ACCUMULATOR_WORDS; i++) begin : g_word
    logic [15:0] kept;
    logic [15:0] placed;

    if (i + 8 < ACCUMULATOR_WORDS) begin : g_shift
      assign kept = emit ? accumulator[i+8] : accumulator[i];
    end else begin : g_clear
      assign kept = emit ? 16'd0 : accumulator[i];
    end

    // place packed word i - base
    always_comb begin
      placed = 16'd0;
      for (int k = 0; k < PACKED_WORDS; k++) begin
        if (k <= i && base == 5'(i - k)) begin
          placed = packed_words[16*k +: 16];
        end
      end
    end

    assign accumulator_next[i] = (5'(i) < base) ? kept : placed;

    always_ff @(posedge clk) begin
      if (advance) begin
        accumulator[i] <= accumulator_next[i];
      end
    end
  end

  // advance the fill pointer, rounding up to a beat at the subblock end
  assign sum = packed_valid ? base + {1'b0, packed_count} : base;
  assign fill_next = (packed_valid && packed_last) ? {sum[4:3] + {1'b0, |sum[2:0]}, 3'd0} : sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 5'd0;
    end else if (advance) begin
      fill <= fill_next;
    end
  end

  for (genvar w = 0; w < 8; w++) begin : g_emit
    assign emit_data[16*w +: 16] = accumulator[w];
  end

  assign emit_valid = emit;

  // describe each subblock's beats from its first read to its last beat. Two
  // descriptors cover full rate, and a third subblock waits at its first read.
  assign incoming = {subblock_final, subblock_size, subblock_offset, subblock_tile};
  assign {head_final, head_size, head_offset, head_tile} = descriptor[0];
  assign size_less_one = 5'(head_size - 6'd1);
  assign head_last_beat = head_beat == size_less_one[4:3];

  assign push = advance && read_valid && read_channel == 2'd0;
  assign pop = advance && emit && head_last_beat;
  assign descriptor_full = descriptor_valid[1] && !(emit && head_last_beat);

  always_comb begin
    shifted_valid = pop ? {1'b0, descriptor_valid[1]} : descriptor_valid;
    valid_next = shifted_valid;
    if (push && shifted_valid[0]) begin
      valid_next[1] = 1'b1;
    end
    if (push && !shifted_valid[0]) begin
      valid_next[0] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_valid <= 2'b00;
    end else begin
      descriptor_valid <= valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (push && !shifted_valid[0]) begin
      descriptor[0] <= incoming;
    end else if (pop) begin
      descriptor[0] <= descriptor[1];
    end
  end

  always_ff @(posedge clk) begin
    if (push && shifted_valid[0]) begin
      descriptor[1] <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_beat <= 2'd0;
    end else if (pop) begin
      head_beat <= 2'd0;
    end else if (advance && emit) begin
      head_beat <= head_beat + 2'd1;
    end
  end

  // form the address, strobes and last flag of the front beat
  assign emit_addr = {head_tile, head_offset + {4'd0, head_beat}};

  assign emit_strobe = head_last_beat ? 8'hff >> (3'd7 - size_less_one[2:0]) : 8'hff;

  assign emit_last = head_final && head_last_beat;

  assign busy = channel_valid || packed_valid || fill != 5'd0 || descriptor_valid[0];

endmodule
