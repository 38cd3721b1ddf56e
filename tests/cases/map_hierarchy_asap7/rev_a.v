// Request, start and stop flags and two lanes, flattened
module cdc_lanes (clk_core, clk_rbus, req, wdata, start, stop, lane_in, hold_out, cfg_out,
                  run_out, halt_out, lane_out);
  input clk_core;
  input clk_rbus;
  input req;
  input wdata;
  input start;
  input stop;
  input [1:0] lane_in;
  output hold_out;
  output cfg_out;
  output run_out;
  output halt_out;
  output [1:0] lane_out;
  wire req_qn, req_q, data_qn, start_qn, start_q, stop_qn, stop_q;
  wire core_meta_qn, core_meta, core_sync_qn, core_sync;
  wire start_meta_qn, start_meta, start_sync_qn, start_sync;
  wire stop_meta_qn, stop_meta, stop_sync_qn, stop_sync;
  wire hold_d, hold_qn, cfg_d, cfg_qn, run_d, run_qn, halt_d, halt_qn;
  wire lane0_qn, lane0_q, acc0_qn, lane1_qn, lane1_q, acc1_qn;

  // register bus side
  DFFHQNx1_ASAP7_75t_R \r_req$_DFF_P_  (.CLK(clk_rbus), .D(req), .QN(req_qn));
  INVx1_ASAP7_75t_R u_req_inv (.A(req_qn), .Y(req_q));
  DFFHQNx1_ASAP7_75t_R \r_data$_DFF_P_  (.CLK(clk_rbus), .D(wdata), .QN(data_qn));
  DFFHQNx1_ASAP7_75t_R \r_start$_DFF_P_  (.CLK(clk_rbus), .D(start), .QN(start_qn));
  INVx1_ASAP7_75t_R u_start_inv (.A(start_qn), .Y(start_q));
  DFFHQNx1_ASAP7_75t_R \r_stop$_DFF_P_  (.CLK(clk_rbus), .D(stop), .QN(stop_qn));
  INVx1_ASAP7_75t_R u_stop_inv (.A(stop_qn), .Y(stop_q));

  // request synchronizer into the core
  DFFHQNx1_ASAP7_75t_R \u_core_sync.meta_q$_DFF_P_  (.CLK(clk_core), .D(req_q), .QN(core_meta_qn));
  INVx1_ASAP7_75t_R \u_core_sync.u_meta_inv  (.A(core_meta_qn), .Y(core_meta));
  DFFHQNx1_ASAP7_75t_R \u_core_sync.sync_q$_DFF_P_  (.CLK(clk_core), .D(core_meta),
      .QN(core_sync_qn));
  INVx1_ASAP7_75t_R \u_core_sync.u_sync_inv  (.A(core_sync_qn), .Y(core_sync));

  // start and stop flag synchronizers
  DFFHQNx1_ASAP7_75t_R \u_start_sync.meta_q$_DFF_P_  (.CLK(clk_core), .D(start_q),
      .QN(start_meta_qn));
  INVx1_ASAP7_75t_R \u_start_sync.u_meta_inv  (.A(start_meta_qn), .Y(start_meta));
  DFFHQNx1_ASAP7_75t_R \u_start_sync.sync_q$_DFF_P_  (.CLK(clk_core), .D(start_meta),
      .QN(start_sync_qn));
  INVx1_ASAP7_75t_R \u_start_sync.u_sync_inv  (.A(start_sync_qn), .Y(start_sync));
  DFFHQNx1_ASAP7_75t_R \u_stop_sync.meta_q$_DFF_P_  (.CLK(clk_core), .D(stop_q), .QN(stop_meta_qn));
  INVx1_ASAP7_75t_R \u_stop_sync.u_meta_inv  (.A(stop_meta_qn), .Y(stop_meta));
  DFFHQNx1_ASAP7_75t_R \u_stop_sync.sync_q$_DFF_P_  (.CLK(clk_core), .D(stop_meta),
      .QN(stop_sync_qn));
  INVx1_ASAP7_75t_R \u_stop_sync.u_sync_inv  (.A(stop_sync_qn), .Y(stop_sync));

  // data held for the request and the start flag
  AO22x1_ASAP7_75t_R u_hold_mux (.A1(data_qn), .A2(core_sync), .B1(hold_out), .B2(core_sync_qn),
      .Y(hold_d));
  DFFHQNx1_ASAP7_75t_R \r_hold$_DFF_P_  (.CLK(clk_core), .D(hold_d), .QN(hold_qn));
  INVx1_ASAP7_75t_R u_hold_inv (.A(hold_qn), .Y(hold_out));
  AO22x1_ASAP7_75t_R u_cfg_mux (.A1(data_qn), .A2(start_sync), .B1(cfg_out), .B2(start_sync_qn),
      .Y(cfg_d));
  DFFHQNx1_ASAP7_75t_R \r_cfg$_DFF_P_  (.CLK(clk_core), .D(cfg_d), .QN(cfg_qn));
  INVx1_ASAP7_75t_R u_cfg_inv (.A(cfg_qn), .Y(cfg_out));

  // sticky run and halt flags
  OR2x2_ASAP7_75t_R u_run_or (.A(run_out), .B(start_sync), .Y(run_d));
  DFFHQNx1_ASAP7_75t_R \r_run$_DFF_P_  (.CLK(clk_core), .D(run_d), .QN(run_qn));
  INVx1_ASAP7_75t_R u_run_inv (.A(run_qn), .Y(run_out));
  OR2x2_ASAP7_75t_R u_halt_or (.A(halt_out), .B(stop_sync), .Y(halt_d));
  DFFHQNx1_ASAP7_75t_R \r_halt$_DFF_P_  (.CLK(clk_core), .D(halt_d), .QN(halt_qn));
  INVx1_ASAP7_75t_R u_halt_inv (.A(halt_qn), .Y(halt_out));

  // lanes
  DFFHQNx1_ASAP7_75t_R \gen_lane[0].r$_DFF_P_  (.CLK(clk_core), .D(lane_in[0]), .QN(lane0_qn));
  INVx1_ASAP7_75t_R \gen_lane[0].u_inv  (.A(lane0_qn), .Y(lane0_q));
  DFFHQNx1_ASAP7_75t_R \gen_lane[0].acc_q$_DFF_P_  (.CLK(clk_core), .D(lane0_q), .QN(acc0_qn));
  INVx1_ASAP7_75t_R \gen_lane[0].u_out_inv  (.A(acc0_qn), .Y(lane_out[0]));
  DFFHQNx1_ASAP7_75t_R \gen_lane[1].r$_DFF_P_  (.CLK(clk_core), .D(lane_in[1]), .QN(lane1_qn));
  INVx1_ASAP7_75t_R \gen_lane[1].u_inv  (.A(lane1_qn), .Y(lane1_q));
  DFFHQNx1_ASAP7_75t_R \gen_lane[1].acc_q$_DFF_P_  (.CLK(clk_core), .D(lane1_q), .QN(acc1_qn));
  INVx1_ASAP7_75t_R \gen_lane[1].u_out_inv  (.A(acc1_qn), .Y(lane_out[1]));
endmodule
