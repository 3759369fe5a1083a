// Register port crossing

module fbc_reg_cdc
  import fbc_pkg::*;
(
  // register clock side
  input  logic                  reg_clk,
  input  logic                  reg_rst_n,
  input  logic                  reg_req,
  input  logic                  reg_we,
  input  logic [REG_ADDR_W-1:0] reg_addr,
  input  logic [REG_DATA_W-1:0] reg_wdata,
  output logic                  reg_ack,
  output logic [REG_DATA_W-1:0] reg_rdata,

  // core clock side
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  output logic                  access_valid,
  output logic                  access_write,
  output logic [REG_ADDR_W-1:0] access_address,
  output logic [REG_DATA_W-1:0] access_write_data,
  input  logic [REG_DATA_W-1:0] access_read_data
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_ACKED
  } port_state_t;

  port_state_t           port_state;
  logic                  request_seen;
  logic                  cross_request;
  logic                  cross_acknowledge;
  logic                  request_sync;
  logic                  acknowledge_sync;
  logic                  hold_write;
  logic [REG_ADDR_W-1:0] hold_address;
  logic [REG_DATA_W-1:0] hold_write_data;
  logic [REG_DATA_W-1:0] hold_read_data;

  // port request register
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= reg_req;
    end
  end

  // Start a crossing only once the core has dropped the acknowledge of the
  // last one. The synchronizer resets to one, so that after a register-domain
  // reset alone a stale acknowledge is waited out.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      port_state <= PORT_IDLE;
      cross_request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (request_seen && !acknowledge_sync) begin
            cross_request <= 1'b1;
            port_state <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (acknowledge_sync) begin
            reg_rdata <= hold_read_data;
            reg_ack <= 1'b1;
            cross_request <= 1'b0;
            port_state <= PORT_ACKED;
          end
        end
        PORT_ACKED: begin
          if (!request_seen) begin
            reg_ack <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end
        default: begin
          port_state <= PORT_IDLE;
        end
      endcase
    end
  end

  // Hold the access for the core. These registers have no reset, so that a
  // register-domain reset cannot change them under a request in flight.
  always_ff @(posedge reg_clk) begin
    if (port_state == PORT_IDLE && request_seen && !acknowledge_sync) begin
      hold_write <= reg_we;
      hold_address <= reg_addr;
      hold_write_data <= reg_wdata;
    end
  end

  fbc_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .data_in  (cross_acknowledge),
    .data_out (acknowledge_sync)
  );

  // core clock side. A core reset reaches neither the request synchronizer
  // nor the acknowledge: both follow the handshake through it, so an access
  // that the core performed before the reset keeps its acknowledge, whether or
  // not the register side has taken it yet, and is not performed again. The
  // reset only holds back a new access, which is performed once it ends.
  fbc_sync2_noreset u_request_sync (
    .clk      (core_clk),
    .data_in  (cross_request),
    .data_out (request_sync)
  );

  assign access_valid = core_rst_n && request_sync && !cross_acknowledge;
  assign access_write = hold_write;
  assign access_address = hold_address;
  assign access_write_data = hold_write_data;

  // The acknowledge drops once the request has, in reset or not, and a
  // register-domain reset clears the request, so after both resets the
  // acknowledge is low.
  always_ff @(posedge core_clk) begin
    if (access_valid) begin
      cross_acknowledge <= 1'b1;
    end else if (!request_sync) begin
      cross_acknowledge <= 1'b0;
    end
  end

  // Keep the read data until the next access, so it is stable while the
  // register side samples it. It has no reset, so that a core reset cannot
  // clear a value read before it while its acknowledge is still crossing, and
  // it loads only when an access is performed, which needs the acknowledge of
  // the last one to have dropped.
  always_ff @(posedge core_clk) begin
    if (access_valid) begin
      hold_read_data <= access_read_data;
    end
  end

endmodule
