// Encoder tile

module fbc_tile
  import fbc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      sb_valid,
  input  logic [BEAT_W-1:0]         sb_data,
  input  logic [1:0]                sb_beat,
  input  logic                      sb_slot,
  input  logic [TILE_INDEX_W-1:0]   sb_tile,
  input  logic [3:0]                sb_sub,
  output logic                      sb_credit,
  output logic                      body_valid,
  input  logic                      body_ready,
  output logic [BEAT_W-1:0]         body_data,
  output logic [BODY_ADDR_W-1:0]    body_addr,
  output logic [WORDS_PER_BEAT-1:0] body_strobe,
  output logic                      body_last,
  output logic                      hdr_req,
  input  logic                      hdr_gnt,
  output logic                      hdr_valid,
  output logic [HDR_SERIAL_W-1:0]   hdr_data,
  output logic                      idle,
  input  logic                      scan_en,
  input  logic [TILE_CHAINS-1:0]    scan_in,
  output logic [TILE_CHAINS-1:0]    scan_out
);

  logic               in_valid;
  logic [127:0]       in_data;
  logic [1:0]         in_beat;
  logic [28:0]        in_meta;

  logic [135:0]       channels;
  logic [33:0]        minimum;
  logic [543:0]       residual;
  logic [33:0]        keep;
  logic [5:0]         size;

  logic               raw_write;
  logic [ENTRIES-1:0] raw_entry;
  logic               pixel_write;
  logic [1:0]         pixel_quad;
  logic               final_write;
  logic [ENTRIES-1:0] final_entry;
  logic               size_write;
  logic [ENTRIES-1:0] size_entry;

  logic [ENTRIES-1:0] read_entry;
  logic [1:0]         read_channel;
  logic               read_valid;
  logic [143:0]       read_words;
  logic [33:0]        read_keep;
  logic [33:0]        read_minimum;
  logic [5:0]         read_size;
  logic [28:0]        read_meta;
  logic               start;
  logic               reset_q_n;
  logic               port_reset_n;
  logic               hold;
  logic [5:0]         offset;
  logic               final_subblock;
  logic               advance;
  logic               descriptor_full;
  logic               compact_busy;

  logic               emit_valid;
  logic [127:0]       emit_data;
  logic [29:0]        emit_addr;
  logic [7:0]         emit_strobe;
  logic               emit_last;

  logic [1:0]         header_full;
  logic [1:0]         header_sent;
  logic [127:0]       header [2];

  // register the reset port for the units behind the port registers
  // The output valid, credit and idle flops are reset by either copy, so that no
  // port shows a transfer while rst_n is low or while the units behind are
  // still in reset. The input valid keeps the raw reset, so that a beat in the
  // first cycle after release is taken; the units behind it leave reset on
  // that same edge.
  always_ff @(posedge clk) begin
    reset_q_n <= rst_n;
  end

  assign port_reset_n = rst_n & reset_q_n;

  // register the input ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= sb_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= sb_data;
    in_beat <= sb_beat;
    in_meta <= {sb_slot, sb_sub, sb_tile};
  end

  // tie scan outputs, the chains are stitched at layout
  assign scan_out = '0;

  fbc_ycocg u_ycocg (
    .clk      (clk),
    .enable   (in_valid),
    .quad     (in_data),
    .channels (channels)
  );

  fbc_planes u_planes (
    .clk        (clk),
    .scan_en    (scan_en),
    .beat_valid (pixel_write),
    .beat_quad  (pixel_quad),
    .channels   (channels),
    .finalize   (final_write),
    .minimum    (minimum),
    .residual   (residual),
    .keep       (keep),
    .size       (size)
  );

  fbc_sbbuf u_sbbuf (
    .clk          (clk),
    .scan_en      (scan_en),
    .raw_write    (raw_write),
    .raw_entry    (raw_entry),
    .raw_beat     (in_beat),
    .raw_data     (in_data),
    .meta_data    (in_meta),
    .final_write  (final_write),
    .final_entry  (final_entry),
    .residual     (residual),
    .minimum      (minimum),
    .keep         (keep),
    .size_write   (size_write),
    .size_entry   (size_entry),
    .size         (size),
    .read_entry   (read_entry),
    .read_channel (read_channel),
    .read_words   (read_words),
    .read_keep    (read_keep),
    .read_minimum (read_minimum),
    .read_size    (read_size),
    .read_meta    (read_meta)
  );

  fbc_offsets u_offsets (
    .clk            (clk),
    .rst_n          (reset_q_n),
    .start          (start),
    .meta           (read_meta),
    .size           (read_size),
    .hold           (hold),
    .offset         (offset),
    .final_subblock (final_subblock),
    .header_sent    (header_sent),
    .header_full    (header_full),
    .header         (header)
  );

  fbc_compact u_compact (
    .clk             (clk),
    .rst_n           (reset_q_n),
    .advance         (advance),
    .read_valid      (read_valid),
    .read_channel    (read_channel),
    .read_words      (read_words),
    .read_keep       (read_keep),
    .read_minimum    (read_minimum),
    .subblock_tile   (read_meta[23:0]),
    .subblock_offset (offset),
    .subblock_size   (read_size),
    .subblock_final  (final_subblock),
    .descriptor_full (descriptor_full),
    .emit_valid      (emit_valid),
    .emit_data       (emit_data),
    .emit_addr       (emit_addr),
    .emit_strobe     (emit_strobe),
    .emit_last       (emit_last),
    .busy            (compact_busy)
  );

  fbc_tile_ctrl u_ctrl (
    .clk             (clk),
    .rst_n           (reset_q_n),
    .port_rst_n      (port_reset_n),
    .sb_valid        (sb_valid),
    .in_valid        (in_valid),
    .in_beat         (in_beat),
    .raw_write       (raw_write),
    .raw_entry       (raw_entry),
    .pixel_write     (pixel_write),
    .pixel_quad      (pixel_quad),
    .final_write     (final_write),
    .final_entry     (final_entry),
    .size_write      (size_write),
    .size_entry      (size_entry),
    .read_entry      (read_entry),
    .read_channel    (read_channel),
    .read_valid      (read_valid),
    .start           (start),
    .hold            (hold),
    .descriptor_full (descriptor_full),
    .advance         (advance),
    .compact_busy    (compact_busy),
    .emit_valid      (emit_valid),
    .emit_data       (emit_data),
    .emit_addr       (emit_addr),
    .emit_strobe     (emit_strobe),
    .emit_last       (emit_last),
    .header_full     (header_full),
    .header          (header),
    .header_sent     (header_sent),
    .sb_credit       (sb_credit),
    .body_valid      (body_valid),
    .body_ready      (body_ready),
    .body_data       (body_data),
    .body_addr       (body_addr),
    .body_strobe     (body_strobe),
    .body_last       (body_last),
    .hdr_req         (hdr_req),
    .hdr_gnt         (hdr_gnt),
    .hdr_valid       (hdr_valid),
    .hdr_data        (hdr_data),
    .idle            (idle)
  );

endmodule
