// Register block

module fbc_regs
  import fbc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // access from the register-port crossing
  input  logic                  access_valid,
  input  logic                  access_write,
  input  logic [REG_ADDR_W-1:0] access_address,
  // No register is wider than 16 bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [REG_DATA_W-1:0] access_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [REG_DATA_W-1:0] access_read_data,

  // status
  input  logic                  flushing,
  input  logic                  awake,
  input  logic                  asleep,
  input  logic [LANES-1:0]      tiles_running,
  input  logic                  rail_fault_set,
  input  logic                  wake_timeout_set,
  input  logic                  header_inserted,
  input  logic                  line_written,

  // control
  output logic                  flush_start,
  output logic [15:0]           settle_cycles,
  output logic [7:0]            reset_hold_cycles,
  output logic [7:0]            stagger_cycles,
  output logic [15:0]           wake_timeout
);

  localparam logic [REG_DATA_W-1:0] ID_VALUE = 32'h4642_4331;

  localparam logic [REG_ADDR_W-1:0] ADDR_ID = 8'h00;
  localparam logic [REG_ADDR_W-1:0] ADDR_CONTROL = 8'h01;
  localparam logic [REG_ADDR_W-1:0] ADDR_STATUS = 8'h02;
  localparam logic [REG_ADDR_W-1:0] ADDR_SETTLE = 8'h03;
  localparam logic [REG_ADDR_W-1:0] ADDR_RESET_HOLD = 8'h04;
  localparam logic [REG_ADDR_W-1:0] ADDR_STAGGER = 8'h05;
  localparam logic [REG_ADDR_W-1:0] ADDR_WAKE_TIMEOUT = 8'h06;
  localparam logic [REG_ADDR_W-1:0] ADDR_HEADERS = 8'h07;
  localparam logic [REG_ADDR_W-1:0] ADDR_LINES = 8'h08;

  logic                  write_now;
  logic                  rail_fault;
  logic                  wake_timed_out;
  logic                  header_seen;
  logic                  line_seen;
  logic [REG_DATA_W-1:0] header_count;
  logic [REG_DATA_W-1:0] line_count;

  assign write_now = access_valid && access_write;

  // flush request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_start <= 1'b0;
    end else begin
      flush_start <= write_now && access_address == ADDR_CONTROL && access_write_data[0];
    end
  end

  // programmed times
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_cycles <= 16'd256;
      reset_hold_cycles <= 8'd16;
      stagger_cycles <= 8'd32;
      wake_timeout <= 16'hFFFF;
    end else if (write_now) begin
      if (access_address == ADDR_SETTLE) begin
        settle_cycles <= access_write_data[15:0];
      end
      if (access_address == ADDR_RESET_HOLD) begin
        reset_hold_cycles <= access_write_data[7:0];
      end
      if (access_address == ADDR_STAGGER) begin
        stagger_cycles <= access_write_data[7:0];
      end
      if (access_address == ADDR_WAKE_TIMEOUT) begin
        wake_timeout <= access_write_data[15:0];
      end
    end
  end

  // Set the sticky status bits ahead of a clear in the same cycle, so that no
  // event is lost
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rail_fault <= 1'b0;
      wake_timed_out <= 1'b0;
    end else begin
      if (rail_fault_set) begin
        rail_fault <= 1'b1;
      end else if (write_now && access_address == ADDR_STATUS && access_write_data[2]) begin
        rail_fault <= 1'b0;
      end
      if (wake_timeout_set) begin
        wake_timed_out <= 1'b1;
      end else if (write_now && access_address == ADDR_STATUS && access_write_data[3]) begin
        wake_timed_out <= 1'b0;
      end
    end
  end

  // Count headers and lines a cycle after the event, off the cache's paths
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_seen <= 1'b0;
      line_seen <= 1'b0;
      header_count <= '0;
      line_count <= '0;
    end else begin
      header_seen <= header_inserted;
      line_seen <= line_written;
      if (header_seen) begin
        header_count <= header_count + 32'd1;
      end
      if (line_seen) begin
        line_count <= line_count + 32'd1;
      end
    end
  end

  // read data
  always_comb begin
    case (access_address)
      ADDR_ID: access_read_data = ID_VALUE;
      ADDR_CONTROL: access_read_data = {31'd0, flushing};
      ADDR_STATUS: access_read_data = {16'd0, tiles_running, 4'd0, wake_timed_out, rail_fault, asleep, awake};
      ADDR_SETTLE: access_read_data = {16'd0, settle_cycles};
      ADDR_RESET_HOLD: access_read_data = {24'd0, reset_hold_cycles};
      ADDR_STAGGER: access_read_data = {24'd0, stagger_cycles};
      ADDR_WAKE_TIMEOUT: access_read_data = {16'd0, wake_timeout};
      ADDR_HEADERS: access_read_data = header_count;
      ADDR_LINES: access_read_data = line_count;
      default: access_read_data = '0;
    endcase
  end

endmodule
