// Vector unit
module vector_unit
  import vu_pkg::*;
#(
  parameter int LANES      = FULL_LANES,
  parameter int DATA_W     = FULL_DATA_W,
  parameter int FIFO_DEPTH = 8,
  parameter int OUT_DEPTH  = 8,
  parameter int VIN_W      = DATA_W + 15
) (
  input  logic              clk_core,
  input  logic              rst_core_n,
  input  logic              clk_rbus,
  input  logic              rst_rbus_n,
  input  logic              lp_mode,

  input  logic              rbus_valid,
  input  logic              rbus_write,
  input  logic [7:0]        rbus_addr,
  input  logic [31:0]       rbus_wdata,
  output logic              rbus_ready,
  output logic              rbus_rvalid,
  output logic [31:0]       rbus_rdata,

  input  logic              vin_valid,
  output logic              vin_ready,
  input  logic [VIN_W-1:0]  vin_data,
  output logic              vout_valid,
  input  logic              vout_ready,
  output logic [DATA_W-1:0] vout_data
);

  // Resets of each domain alone
  logic core_rst_n, rbus_rst_n;

  vu_reset_sync u_core_rst (.clk(clk_core), .arst_n(rst_core_n), .rst_n(core_rst_n));
  vu_reset_sync u_rbus_rst (.clk(clk_rbus), .arst_n(rst_rbus_n), .rst_n(rbus_rst_n));

  // Crossing resets: a domain's own reset asserts its side at once and reaches the other side
  // as a request, which that side takes on its own clock edges. The command FIFO keeps its
  // commands through a core reset, so only register bus requests reset it.
  logic core_xreq_n, rbus_xreq_n, core_xdown, rbus_xdown;
  logic core_xrst_n, rbus_xrst_n, core_launch_rst_n, rbus_launch_rst_n;
  logic core_fifo_rst_n, rbus_fifo_launch_rst_n;

  vu_cross_reset #(.KEEP_ON_LOCAL(1'b1)) u_core_xrst (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .peer_req_n       (rbus_xreq_n),
    .peer_down        (rbus_xdown),
    .req_n            (core_xreq_n),
    .down             (core_xdown),
    .xrst_n           (core_xrst_n),
    .launch_rst_n     (core_launch_rst_n),
    .own_launch_rst_n (),
    .peer_rst_n       (core_fifo_rst_n)
  );

  vu_cross_reset u_rbus_xrst (
    .clk              (clk_rbus),
    .rst_n            (rbus_rst_n),
    .peer_req_n       (core_xreq_n),
    .peer_down        (core_xdown),
    .req_n            (rbus_xreq_n),
    .down             (rbus_xdown),
    .xrst_n           (rbus_xrst_n),
    .launch_rst_n     (rbus_launch_rst_n),
    .own_launch_rst_n (rbus_fifo_launch_rst_n),
    .peer_rst_n       ()
  );

  // Divide the core clock by two
  logic clk_div_qn, clk_div;

  (* keep *)
  DFFASRHQNx1_ASAP7_75t_R u_clkdiv (
    .CLK    (clk_core),
    .D      (clk_div_qn),
    .RESETN (core_rst_n),
    .SETN   (1'b1),
    .QN     (clk_div_qn)
  );

  (* keep *)
  BUFx2_ASAP7_75t_R u_clkdiv_buf (.A(clk_div_qn), .Y(clk_div));

  // Select the lane clock: core clock, or core/2 in low-power mode
  logic lp_mode_n, clk_lane;

  (* keep *)
  INVx1_ASAP7_75t_R u_clkmux_sel_n (.A(lp_mode), .Y(lp_mode_n));

  (* keep *)
  AO22x1_ASAP7_75t_R u_clkmux (
    .A1 (clk_core),
    .A2 (lp_mode_n),
    .B1 (clk_div),
    .B2 (lp_mode),
    .Y  (clk_lane)
  );

  // Core
  logic [LANES-1:0]        lane_en, lane_valid;
  logic [2:0]              lane_op;
  logic [RAM_AW-1:0]       lane_addr;
  logic [DATA_W-1:0]       lane_operand;
  logic [LANES*DATA_W-1:0] lane_result;
  logic                    cmd_empty, cmd_pop, cmd_full, cmd_push;
  logic [CMD_W-1:0]        cmd_rdata, cmd_wdata;
  logic [31:0]             core_status, rbus_status;
  logic                    halt, halt_core, rbus_up_core, core_up_rbus, status_held;
  logic                    core_up_q, rbus_up_q;

  vu_core #(
    .LANES     (LANES),
    .DATA_W    (DATA_W),
    .OUT_DEPTH (OUT_DEPTH),
    .VIN_W     (VIN_W)
  ) u_core (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .lp_mode      (lp_mode),
    .confirmed    (core_up_q && rbus_up_core),
    .halt         (halt_core),
    .cmd_valid    (!cmd_empty && core_up_q),
    .cmd_data     (cmd_rdata),
    .cmd_pop      (cmd_pop),
    .vin_valid    (vin_valid),
    .vin_ready    (vin_ready),
    .vin_data     (vin_data),
    .vout_valid   (vout_valid),
    .vout_ready   (vout_ready),
    .vout_data    (vout_data),
    .lane_en      (lane_en),
    .lane_valid   (lane_valid),
    .lane_op      (lane_op),
    .lane_addr    (lane_addr),
    .lane_operand (lane_operand),
    .lane_result  (lane_result),
    .status       (core_status)
  );

  // Lanes, each behind its own clock gate
  for (genvar i = 0; i < LANES; i++) begin : gen_lane
    logic clk_gated;

    (* keep *)
    ICGx1_ASAP7_75t_R u_icg (
      .CLK  (clk_lane),
      .ENA  (lane_en[i]),
      .SE   (1'b0),
      .GCLK (clk_gated)
    );

    vu_lane #(.DATA_W(DATA_W)) u_lane (
      .clk        (clk_gated),
      .rst_n      (core_rst_n),
      .in_valid   (lane_valid[i]),
      .in_op      (lane_op),
      .in_addr    (lane_addr),
      .in_operand (lane_operand),
      .result     (lane_result[i*DATA_W +: DATA_W])
    );
  end

  // Register bus
  localparam logic [31:0] CONFIG_WORD = {8'(LANES), 8'(DATA_W), 8'(FIFO_DEPTH), 8'(OUT_DEPTH)};

  vu_rbus #(.CONFIG_WORD(CONFIG_WORD)) u_rbus (
    .clk         (clk_rbus),
    .rst_n       (rbus_rst_n),
    .confirmed   (rbus_up_q && core_up_rbus && status_held),
    .rbus_valid  (rbus_valid),
    .rbus_write  (rbus_write),
    .rbus_addr   (rbus_addr),
    .rbus_wdata  (rbus_wdata),
    .rbus_ready  (rbus_ready),
    .rbus_rvalid (rbus_rvalid),
    .rbus_rdata  (rbus_rdata),
    .cmd_full    (cmd_full),
    .cmd_push    (cmd_push),
    .cmd_data    (cmd_wdata),
    .status      (rbus_status),
    .halt        (halt)
  );

  // Crossing side of each domain is up once its crossing reset is released
  always_ff @(posedge clk_core or negedge core_xrst_n) begin
    if (!core_xrst_n) core_up_q <= 1'b0;
    else              core_up_q <= 1'b1;
  end

  always_ff @(posedge clk_rbus or negedge rbus_xrst_n) begin
    if (!rbus_xrst_n) rbus_up_q <= 1'b0;
    else              rbus_up_q <= 1'b1;
  end

  // Commands from the register bus into the core. The write side is reset by the register bus
  // reset until the read side has taken it, and the read side only by that request.
  vu_async_fifo #(.WIDTH(CMD_W), .DEPTH(FIFO_DEPTH)) u_cmd_fifo (
    .wclk        (clk_rbus),
    .wrst_n      (rbus_xreq_n),
    .wgray_rst_n (rbus_fifo_launch_rst_n),
    .push        (cmd_push),
    .wdata       (cmd_wdata),
    .full        (cmd_full),
    .rclk        (clk_core),
    .rrst_n      (core_fifo_rst_n),
    .rgray_rst_n (core_fifo_rst_n),
    .pop         (cmd_pop),
    .rdata       (cmd_rdata),
    .empty       (cmd_empty)
  );

  // Control bits into the core
  vu_sync #(.WIDTH(2)) u_rbus_sync (
    .clk   (clk_core),
    .rst_n (core_xrst_n),
    .d     ({halt, rbus_up_q}),
    .sync2_q ({halt_core, rbus_up_core})
  );

  // Core confirmation into the register bus
  vu_sync u_core_sync (
    .clk   (clk_rbus),
    .rst_n (rbus_xrst_n),
    .d     (core_up_q),
    .sync2_q (core_up_rbus)
  );

  // Status back to the register bus, which takes no request until the first word is held
  vu_handshake #(.WIDTH(32)) u_status_hs (
    .src_clk   (clk_core),
    .req_rst_n (core_launch_rst_n),
    .src_en    (core_up_q),
    .src_data  (core_status),
    .dst_clk   (clk_rbus),
    .dst_rst_n (rbus_xrst_n),
    .ack_rst_n (rbus_launch_rst_n),
    .dst_held  (status_held),
    .dst_data  (rbus_status)
  );

endmodule
