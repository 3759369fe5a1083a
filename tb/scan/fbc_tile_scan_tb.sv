// Tile scan shift testbench

`timescale 1ns / 1ps

module fbc_tile_scan_tb;

  import fbc_pkg::*;

  localparam real PERIOD = 10.0;
  localparam int HISTORY = 65536;

  // tile ports
  logic clk = 1'b0;
  logic rst_n;
  logic sb_valid;
  logic [BEAT_W-1:0] sb_data;
  logic [1:0] sb_beat;
  logic sb_slot;
  logic [TILE_INDEX_W-1:0] sb_tile;
  logic [3:0] sb_sub;
  logic sb_credit;
  logic body_valid;
  logic body_ready;
  logic [BEAT_W-1:0] body_data;
  logic [BODY_ADDR_W-1:0] body_addr;
  logic [WORDS_PER_BEAT-1:0] body_strobe;
  logic body_last;
  logic hdr_req;
  logic hdr_gnt;
  logic hdr_valid;
  logic [HDR_SERIAL_W-1:0] hdr_data;
  logic idle;
  logic scan_en = 1'b1;
  logic [TILE_CHAINS-1:0] scan_in;
  logic [TILE_CHAINS-1:0] scan_out;

  fbc_tile dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .sb_valid    (sb_valid),
    .sb_data     (sb_data),
    .sb_beat     (sb_beat),
    .sb_slot     (sb_slot),
    .sb_tile     (sb_tile),
    .sb_sub      (sb_sub),
    .sb_credit   (sb_credit),
    .body_valid  (body_valid),
    .body_ready  (body_ready),
    .body_data   (body_data),
    .body_addr   (body_addr),
    .body_strobe (body_strobe),
    .body_last   (body_last),
    .hdr_req     (hdr_req),
    .hdr_gnt     (hdr_gnt),
    .hdr_valid   (hdr_valid),
    .hdr_data    (hdr_data),
    .idle        (idle),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // chain table, from the netlist trace
  int length [TILE_CHAINS];
  logic invert [TILE_CHAINS];
  int checked [TILE_CHAINS];
  int mismatches [TILE_CHAINS];
  int unknowns [TILE_CHAINS];
  int first_error [TILE_CHAINS];

  for (genvar chain = 0; chain < TILE_CHAINS; chain++) begin : g_chain
    scan_chain_check #(
      .CHAIN   (chain),
      .HISTORY (HISTORY)
    ) u_check (
      .clk         (clk),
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

  // Change every functional input between edges, because a chain must
  // shift whatever the functional logic does
  task automatic scramble_inputs();
    rst_n = 1'($urandom);
    sb_valid = 1'($urandom);
    sb_data = {$urandom, $urandom, $urandom, $urandom};
    sb_beat = 2'($urandom);
    sb_slot = 1'($urandom);
    sb_tile = TILE_INDEX_W'($urandom);
    sb_sub = 4'($urandom);
    body_ready = 1'($urandom);
    hdr_gnt = 1'($urandom);
  endtask

  initial scramble_inputs();

  always @(negedge clk) scramble_inputs();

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
    if (!$value$plusargs("chains=%d", chains) || chains != TILE_CHAINS) begin
      $display("SCAN FAIL: the chain table gives %0d chains, the tile has %0d", chains, TILE_CHAINS);
      $finish;
    end
    for (int chain = 0; chain < TILE_CHAINS; chain++) begin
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
    $display("shifting %0d cycles at %0.1f ns, scan_en high", cycles, PERIOD);

    for (int cycle = 1; cycle <= cycles; cycle++) begin
      #(PERIOD / 2.0) clk = 1'b1;
      #(PERIOD / 2.0) clk = 1'b0;
      if (cycle % 1000 == 0) begin
        $display("  %0d cycles", cycle);
        $fflush();
      end
    end
    #1;

    for (int chain = 0; chain < TILE_CHAINS; chain++) begin
      if (checked[chain] < window || mismatches[chain] != 0 || unknowns[chain] != 0) begin
        failed++;
      end
      polarity = invert[chain] ? "inverting" : "not inverting";
      first = first_error[chain] < 0 ? "" : $sformatf(", first at cycle %0d", first_error[chain]);
      $display("chain %0d: length %0d, %s, %0d bits checked, %0d wrong, %0d unknown%s", chain, length[chain],
               polarity, checked[chain], mismatches[chain], unknowns[chain], first);
    end
    if (failed != 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failed, TILE_CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains", TILE_CHAINS);
    end
    $finish;
  end

endmodule
