// Register bus slave
module vu_rbus
  import vu_pkg::*;
#(
  parameter logic [31:0] CONFIG_WORD = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             confirmed,

  input  logic             rbus_valid,
  input  logic             rbus_write,
  input  logic [7:0]       rbus_addr,
  input  logic [31:0]      rbus_wdata,
  output logic             rbus_ready,
  output logic             rbus_rvalid,
  output logic [31:0]      rbus_rdata,

  input  logic             cmd_full,
  output logic             cmd_push,
  output logic [CMD_W-1:0] cmd_data,

  input  logic [31:0]      status,
  output logic             halt
);

  localparam logic [7:0] ADDR_CONFIG = 8'h00;
  localparam logic [7:0] ADDR_CTRL   = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;

  logic accept;
  logic ctrl_q;
  logic rvalid_q;
  logic [31:0] rdata_q;

  // Accept only once both sides of the crossing are out of reset
  assign rbus_ready = confirmed && !cmd_full;
  assign accept     = rbus_valid && rbus_ready;

  // Core commands go through the FIFO
  assign cmd_push = accept && rbus_write && rbus_addr[7:2] == 6'b000100;
  assign cmd_data = {rbus_addr[1:0], rbus_wdata[15:0]};

  // Local control register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) ctrl_q <= 1'b0;
    else if (accept && rbus_write && rbus_addr == ADDR_CTRL) ctrl_q <= rbus_wdata[0];
  end

  assign halt = ctrl_q;

  // Read response one cycle after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rvalid_q <= 1'b0;
      rdata_q  <= '0;
    end else begin
      rvalid_q <= accept && !rbus_write;
      if (accept && !rbus_write) begin
        case (rbus_addr)
          ADDR_CONFIG: rdata_q <= CONFIG_WORD;
          ADDR_CTRL:   rdata_q <= {31'd0, ctrl_q};
          ADDR_STATUS: rdata_q <= status;
          default:     rdata_q <= '0;
        endcase
      end
    end
  end

  assign rbus_rvalid = rvalid_q;
  assign rbus_rdata  = rdata_q;

endmodule
