// Subblock buffer

module fbc_sbbuf
  import fbc_pkg::*;
(
  input  logic               clk,
  input  logic               scan_en,
  input  logic               raw_write,
  input  logic [ENTRIES-1:0] raw_entry,
  input  logic [1:0]         raw_beat,
  input  logic [127:0]       raw_data,
  input  logic [28:0]        meta_data,
  input  logic               final_write,
  input  logic [ENTRIES-1:0] final_entry,
  input  logic [543:0]       residual,
  input  logic [33:0]        minimum,
  input  logic [33:0]        keep,
  input  logic               size_write,
  input  logic [ENTRIES-1:0] size_entry,
  input  logic [5:0]         size,
  input  logic [ENTRIES-1:0] read_entry,
  input  logic [1:0]         read_channel,
  output logic [143:0]       read_words,
  output logic [33:0]        read_keep,
  output logic [33:0]        read_minimum,
  output logic [5:0]         read_size,
  output logic [28:0]        read_meta
);

  logic [511:0] raw [ENTRIES];
  logic [543:0] planes [ENTRIES];
  logic [33:0]  entry_minimum [ENTRIES];
  logic [33:0]  entry_keep [ENTRIES];
  logic [5:0]   entry_size [ENTRIES];
  logic [28:0]  entry_meta [ENTRIES];
  logic [143:0] entry_words [ENTRIES];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [143:0] coded_words;

    fbc_sbbuf_entry u_entry (
      .clk           (clk),
      .scan_en       (scan_en),
      .raw_write     (raw_write & raw_entry[e]),
      .raw_beat      (raw_beat),
      .raw_data      (raw_data),
      .meta_data     (meta_data),
      .final_write   (final_write & final_entry[e]),
      .residual      (residual),
      .minimum       (minimum),
      .keep          (keep),
      .size_write    (size_write & size_entry[e]),
      .size          (size),
      .raw           (raw[e]),
      .planes        (planes[e]),
      .entry_minimum (entry_minimum[e]),
      .entry_keep    (entry_keep[e]),
      .entry_size    (entry_size[e]),
      .entry_meta    (entry_meta[e])
    );

    // pick the channel planes, nine words with Y and A one short
    always_comb begin
      case (read_channel)
        2'd0:    coded_words = {16'd0, planes[e][127:0]};
        2'd1:    coded_words = planes[e][271:128];
        2'd2:    coded_words = planes[e][415:272];
        default: coded_words = {16'd0, planes[e][543:416]};
      endcase
    end

    // send a raw subblock's quads as they arrived
    assign entry_words[e] = entry_size[e][5] ? {16'd0, raw[e][128*read_channel +: 128]} : coded_words;
  end

  // select entries by one-hot pointers
  always_comb begin
    read_words = '0;
    read_keep = '0;
    read_minimum = '0;
    read_size = '0;
    read_meta = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      read_words = read_words | (entry_words[e] & {144{read_entry[e]}});
      read_keep = read_keep | (entry_keep[e] & {34{read_entry[e]}});
      read_minimum = read_minimum | (entry_minimum[e] & {34{read_entry[e]}});
      read_size = read_size | (entry_size[e] & {6{read_entry[e]}});
      read_meta = read_meta | (entry_meta[e] & {29{read_entry[e]}});
    end
  end

endmodule
