// Tile control and output registers

module fbc_tile_ctrl
  import fbc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               port_rst_n,
  input  logic               sb_valid,
  input  logic               in_valid,
  input  logic [1:0]         in_beat,
  output logic               raw_write,
  output logic [ENTRIES-1:0] raw_entry,
  output logic               pixel_write,
  output logic [1:0]         pixel_quad,
  output logic               final_write,
  output logic [ENTRIES-1:0] final_entry,
  output logic               size_write,
  output logic [ENTRIES-1:0] size_entry,
  output logic [ENTRIES-1:0] read_entry,
  output logic [1:0]         read_channel,
  output logic               read_valid,
  output logic               start,
  input  logic               hold,
  input  logic               descriptor_full,
  output logic               advance,
  input  logic               compact_busy,
  input  logic               emit_valid,
  input  logic [127:0]       emit_data,
  input  logic [29:0]        emit_addr,
  input  logic [7:0]         emit_strobe,
  input  logic               emit_last,
  input  logic [1:0]         header_full,
  input  logic [127:0]       header [2],
  output logic [1:0]         header_sent,
  output logic               sb_credit,
  output logic               body_valid,
  input  logic               body_ready,
  output logic [127:0]       body_data,
  output logic [29:0]        body_addr,
  output logic [7:0]         body_strobe,
  output logic               body_last,
  output logic               hdr_req,
  input  logic               hdr_gnt,
  output logic               hdr_valid,
  output logic [31:0]        hdr_data,
  output logic               idle
);

  logic [ENTRIES-1:0] write_pointer;
  logic [ENTRIES-1:0] current_entry;
  logic [ENTRIES-1:0] busy;
  logic [ENTRIES-1:0] ready;
  logic [ENTRIES-1:0] ready_soon;
  logic               allocate;
  logic [ENTRIES-1:0] pixel_entry;

  logic               read_active;
  logic               proceed;
  logic               finishing;
  logic [ENTRIES-1:0] candidate;

  logic               push;
  logic               load;
  logic               body_empty;
  logic               skid_valid;
  logic [127:0]       skid_data;
  logic [29:0]        skid_addr;
  logic [7:0]         skid_strobe;
  logic               skid_last;

  logic               grant;
  logic               sending;
  logic               send_slot;
  logic [1:0]         send_beat;
  logic               older;
  logic [1:0]         waiting;
  logic               chosen;
  logic               start_send;
  logic               send_done;
  logic [1:0]         sending_next;

  // allocate an entry with beat 0, in order
  assign allocate = in_valid && in_beat == 2'd0;
  assign raw_write = in_valid;
  assign raw_entry = allocate ? write_pointer : current_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= ENTRIES'(1);
    end else if (allocate) begin
      write_pointer <= {write_pointer[ENTRIES-2:0], write_pointer[ENTRIES-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      current_entry <= write_pointer;
    end
  end

  // follow each beat through transform, minimum, planes and size
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_write <= 1'b0;
      final_write <= 1'b0;
      size_write <= 1'b0;
    end else begin
      pixel_write <= in_valid;
      final_write <= pixel_write && pixel_quad == 2'd3;
      size_write <= final_write;
    end
  end

  always_ff @(posedge clk) begin
    pixel_quad <= in_beat;
    pixel_entry <= raw_entry;
    final_entry <= pixel_entry;
    size_entry <= final_entry;
  end

  // track entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      ready <= '0;
    end else begin
      busy <= (busy | (allocate ? write_pointer : '0)) & ~(finishing ? read_entry : '0);
      ready <= ready_soon & ~(finishing ? read_entry : '0);
    end
  end

  assign ready_soon = ready | (size_write ? size_entry : '0);

  // read the oldest entry one channel a cycle
  assign read_valid = read_active && !(read_channel == 2'd0 && (hold || descriptor_full));
  assign proceed = advance && read_valid;
  assign start = proceed && read_channel == 2'd0;
  assign finishing = proceed && read_channel == 2'd3;
  assign candidate = finishing ? {read_entry[ENTRIES-2:0], read_entry[ENTRIES-1]} : read_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_entry <= ENTRIES'(1);
      read_channel <= 2'd0;
    end else if (!read_active || finishing) begin
      read_active <= |(candidate & ready_soon);
      read_entry <= candidate;
      read_channel <= 2'd0;
    end else if (proceed) begin
      read_channel <= read_channel + 2'd1;
    end
  end

  // return a credit at the last read of an entry
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      sb_credit <= 1'b0;
    end else begin
      sb_credit <= finishing;
    end
  end

  // drive the body port with one skid beat. body_ready reaches only the port register's
  // load, because a lossless port cannot wait a cycle to see it, and the
  // compactor stops on registered valid bits alone.
  assign advance = body_empty || !skid_valid;
  assign push = advance && emit_valid;
  assign load = body_empty || body_ready;

  // keep an inverted copy of the port valid for the internal fanout, so that the
  // port flop drives only its pin and synthesis does not merge the two
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      body_valid <= 1'b0;
      body_empty <= 1'b1;
      skid_valid <= 1'b0;
    end else begin
      if (load) begin
        body_valid <= skid_valid || push;
        body_empty <= !(skid_valid || push);
      end
      skid_valid <= (skid_valid || push) && !load;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      skid_data <= emit_data;
      skid_addr <= emit_addr;
      skid_last <= emit_last;
    end
  end

  // the strobe is reset, so that synthesis keeps word 0's bit, which every
  // emitted beat sets, as a register rather than a constant from a free state
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      skid_strobe <= 8'd0;
    end else if (push) begin
      skid_strobe <= emit_strobe;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      body_data <= skid_valid ? skid_data : emit_data;
      body_addr <= skid_valid ? skid_addr : emit_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      body_strobe <= 8'd0;
      body_last <= 1'b0;
    end else if (load) begin
      body_strobe <= skid_valid ? skid_strobe : (push ? emit_strobe : 8'd0);
      body_last <= skid_valid ? skid_last : push && emit_last;
    end
  end

  // send the older finished header after a grant. hdr_req still shows the
  // granted header in the cycle after the grant, and a grant that arrives while a
  // header is being sent is ignored.
  assign waiting = header_full & ~(sending ? {send_slot, !send_slot} : 2'b00);
  assign chosen = (waiting == 2'b11) ? older : waiting[1];
  assign start_send = grant && !sending && waiting != 2'b00;
  assign send_done = sending && send_beat == 2'd3;
  assign header_sent = send_done ? {send_slot, !send_slot} : 2'b00;

  always_comb begin
    sending_next = 2'b00;
    if (start_send) begin
      sending_next = {chosen, !chosen};
    end else if (sending && !send_done) begin
      sending_next = {send_slot, !send_slot};
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      grant <= 1'b0;
      sending <= 1'b0;
      send_beat <= 2'd0;
      hdr_valid <= 1'b0;
      hdr_req <= 1'b0;
    end else begin
      grant <= hdr_gnt && !sending && !start_send;
      sending <= sending_next != 2'b00;
      send_beat <= start_send ? 2'd1 : send_beat + {1'b0, sending};
      hdr_valid <= start_send || sending;
      hdr_req <= (header_full & ~header_sent & ~sending_next) != 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (start_send) begin
      send_slot <= chosen;
    end
  end

  // note the older header while it waits alone
  always_ff @(posedge clk) begin
    if (header_full == 2'b01) begin
      older <= 1'b0;
    end else if (header_full == 2'b10) begin
      older <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_send) begin
      hdr_data <= header[chosen][31:0];
    end else if (sending) begin
      hdr_data <= header[send_slot][32*send_beat +: 32];
    end
  end

  // raise idle once nothing is held. sb_valid is read at the port so that idle is
  // already low while the first beat sits in the input register.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= !sb_valid && !in_valid && busy == '0 && !compact_busy && body_empty && !skid_valid
              && header_full == 2'b00;
    end
  end

endmodule
