// Top scan shift testbench

`timescale 1ns / 1ps

module fbc_top_scan_tb;

  import fbc_pkg::*;

  localparam real PERIOD = 10.0;
  localparam int HISTORY = 65536;

  // Both shift clocks come from their own ports at 100 MHz, in phase
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;

  // top ports
  logic rst_core_n;
  logic rst_reg_n;
  logic quad_valid [LANES];
  logic quad_ready [LANES];
  logic [BEAT_W-1:0] quad_data [LANES];
  logic [POS_W-1:0] quad_pos [LANES];
  logic body_valid [LANES];
  logic body_ready [LANES];
  logic [BEAT_W-1:0] body_data [LANES];
  logic [BODY_ADDR_W-1:0] body_addr [LANES];
  logic [WORDS_PER_BEAT-1:0] body_strobe [LANES];
  logic body_last [LANES];
  logic hdr_valid;
  logic hdr_ready;
  logic [HDR_W-1:0] hdr_data;
  logic [HDR_ADDR_W-1:0] hdr_addr;
  logic hdr_strobe;
  logic hdr_last;
  logic reg_req;
  logic reg_we;
  logic [REG_ADDR_W-1:0] reg_addr;
  logic [REG_DATA_W-1:0] reg_wdata;
  logic reg_ack;
  logic [REG_DATA_W-1:0] reg_rdata;
  logic pwr_sleep_req;
  logic pwr_good;
  logic pwr_sleep_ack;
  logic pwr_off_req;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [SCAN_W-1:0] scan_in;
  logic [SCAN_W-1:0] scan_out;

`define FBC_LANE_PORTS(L) \
    .quad``L``_valid  (quad_valid[L]), \
    .quad``L``_ready  (quad_ready[L]), \
    .quad``L``_data   (quad_data[L]), \
    .quad``L``_pos    (quad_pos[L]), \
    .body``L``_valid  (body_valid[L]), \
    .body``L``_ready  (body_ready[L]), \
    .body``L``_data   (body_data[L]), \
    .body``L``_addr   (body_addr[L]), \
    .body``L``_strobe (body_strobe[L]), \
    .body``L``_last   (body_last[L]),

  fbc_top dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_reg       (clk_reg),
    .rst_reg_n     (rst_reg_n),
    `FBC_LANE_PORTS(0)
    `FBC_LANE_PORTS(1)
    `FBC_LANE_PORTS(2)
    `FBC_LANE_PORTS(3)
    `FBC_LANE_PORTS(4)
    `FBC_LANE_PORTS(5)
    `FBC_LANE_PORTS(6)
    `FBC_LANE_PORTS(7)
    .hdr_valid     (hdr_valid),
    .hdr_ready     (hdr_ready),
    .hdr_data      (hdr_data),
    .hdr_addr      (hdr_addr),
    .hdr_strobe    (hdr_strobe),
    .hdr_last      (hdr_last),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .pwr_sleep_req (pwr_sleep_req),
    .pwr_good      (pwr_good),
    .pwr_sleep_ack (pwr_sleep_ack),
    .pwr_off_req   (pwr_off_req),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

`undef FBC_LANE_PORTS

  // chain table, from the netlist trace
  int length [SCAN_W];
  logic invert [SCAN_W];
  int checked [SCAN_W];
  int mismatches [SCAN_W];
  int unknowns [SCAN_W];
  int first_error [SCAN_W];

  // chain 20 shifts on the register clock, the others on the core clock
  logic [SCAN_W-1:0] shift_clk;

  assign shift_clk = {clk_reg, {(SCAN_W - 1){clk_core}}};

  for (genvar chain = 0; chain < SCAN_W; chain++) begin : g_chain
    scan_chain_check #(
      .CHAIN   (chain),
      .HISTORY (HISTORY)
    ) u_check (
      .clk         (shift_clk[chain]),
      .length      (length[chain]),
      .invert      (invert[chain]),
      .scan_in     (scan_in[chain]),
      .scan_out    (scan_out[chain]),
      .checked     (checked[chain]),
      .mismatches  (mismatches[chain]),
      .unknowns    (unknowns[chain]),
      .first_error (first_error[chain])
    );
  end

  // Change every functional input and both resets between edges. The shift
  // constraints hold none of them, and a chain must shift whatever they do.
  task automatic scramble_inputs();
    rst_core_n = 1'($urandom);
    rst_reg_n = 1'($urandom);
    for (int lane = 0; lane < LANES; lane++) begin
      quad_valid[lane] = 1'($urandom);
      quad_data[lane] = {$urandom, $urandom, $urandom, $urandom};
      quad_pos[lane] = POS_W'($urandom);
      body_ready[lane] = 1'($urandom);
    end
    hdr_ready = 1'($urandom);
    reg_req = 1'($urandom);
    reg_we = 1'($urandom);
    reg_addr = REG_ADDR_W'($urandom);
    reg_wdata = $urandom;
    pwr_sleep_req = 1'($urandom);
    pwr_good = 1'($urandom);
  endtask

  initial scramble_inputs();

  always @(negedge clk_core) scramble_inputs();

  // Count every cycle in which pwr_off_req is not low, and every change
  // after time zero, so that a pulse between edges is seen too
  int off_requests = 0;
  int off_changes = 0;

  always @(negedge clk_core) begin
    if (pwr_off_req !== 1'b0) begin
      off_requests = off_requests + 1;
    end
  end

  always @(pwr_off_req) begin
    if ($time > 0) begin
      off_changes = off_changes + 1;
    end
  end

  // read the chain table, shift, and report each chain
  int chains = 0;
  int window = 1024;
  int cycles = 0;
  int value = 0;
  int failed = 0;
  string polarity;
  string first;

  initial begin
    void'($value$plusargs("window=%d", window));
    if (window < 32) begin
      $display("SCAN FAIL: a window of %0d bits is too short to tell lengths apart", window);
      $finish;
    end
    if (!$value$plusargs("chains=%d", chains) || chains != SCAN_W) begin
      $display("SCAN FAIL: the chain table gives %0d chains, the top has %0d", chains, SCAN_W);
      $finish;
    end
    for (int chain = 0; chain < SCAN_W; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1 || value >= HISTORY) begin
        $display("SCAN FAIL: no usable length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value) || value > 1) begin
        $display("SCAN FAIL: no inversion for chain %0d", chain);
        $finish;
      end
      invert[chain] = value[0];
      if (length[chain] > cycles) begin
        cycles = length[chain];
      end
    end
    cycles = cycles + window;
    $display("shifting %0d cycles at %0.1f ns, scan_en and test_mode high", cycles, PERIOD);

    for (int cycle = 1; cycle <= cycles; cycle++) begin
      #(PERIOD / 2.0);
      clk_core = 1'b1;
      clk_reg = 1'b1;
      #(PERIOD / 2.0);
      clk_core = 1'b0;
      clk_reg = 1'b0;
      if (cycle % 1000 == 0) begin
        $display("  %0d cycles", cycle);
        $fflush();
      end
    end
    #1;

    for (int chain = 0; chain < SCAN_W; chain++) begin
      if (checked[chain] < window || mismatches[chain] != 0 || unknowns[chain] != 0) begin
        failed++;
      end
      polarity = invert[chain] ? "inverting" : "not inverting";
      first = first_error[chain] < 0 ? "" : $sformatf(", first at cycle %0d", first_error[chain]);
      $display("chain %0d: length %0d, %s, %0d bits checked, %0d wrong, %0d unknown%s", chain, length[chain],
               polarity, checked[chain], mismatches[chain], unknowns[chain], first);
    end
    $display("pwr_off_req: not low in %0d of %0d cycles, %0d changes", off_requests, cycles, off_changes);
    if (off_requests != 0 || off_changes != 0) begin
      failed++;
    end
    if (failed != 0) begin
      $display("SCAN FAIL: %0d of %0d chains and checks", failed, SCAN_W + 1);
    end else begin
      $display("SCAN PASS: %0d chains, pwr_off_req low throughout", SCAN_W);
    end
    $finish;
  end

endmodule
