// Core, divided and lane clocks with a register-bus crossing, ASAP7
module lane_clocks (clk_core, clk_rbus, rst_n, lp_mode, d, req, q);
  input clk_core, clk_rbus, rst_n, lp_mode, d, req;
  output [2:0] q;
  wire hi, div_qn, clk_div, lp_n, clk_lane;
  wire ctrl_qn, lane0_qn, lane1_qn, req_qn, req_a, s1_qn, s1_a, s2_qn;

  // core clock divided by two
  TIEHIx1_ASAP7_75t_R u_hi (.H(hi));
  DFFASRHQNx1_ASAP7_75t_R u_clkdiv (.CLK(clk_core), .D(div_qn), .RESETN(rst_n), .SETN(hi), .QN(div_qn));
  BUFx2_ASAP7_75t_R u_clkdiv_buf (.A(div_qn), .Y(clk_div));

  // lane clock mux, core clock or core/2
  INVx1_ASAP7_75t_R u_clkmux_sel_n (.A(lp_mode), .Y(lp_n));
  AO22x1_ASAP7_75t_R u_clkmux (.A1(clk_core), .A2(lp_n), .B1(clk_div), .B2(lp_mode), .Y(clk_lane));

  // core to lanes and back
  DFFHQNx1_ASAP7_75t_R r_ctrl (.CLK(clk_core), .D(d), .QN(ctrl_qn));
  DFFHQNx1_ASAP7_75t_R r_lane0 (.CLK(clk_lane), .D(ctrl_qn), .QN(lane0_qn));
  DFFHQNx1_ASAP7_75t_R r_lane1 (.CLK(clk_lane), .D(lane0_qn), .QN(lane1_qn));
  DFFHQNx1_ASAP7_75t_R r_result (.CLK(clk_core), .D(lane1_qn), .QN(q[0]));

  // register-bus request synchronized into the lane clock
  DFFHQNx1_ASAP7_75t_R r_req (.CLK(clk_rbus), .D(req), .QN(req_qn));
  INVx1_ASAP7_75t_R u_req_inv (.A(req_qn), .Y(req_a));
  DFFHQNx1_ASAP7_75t_R u_req_sync_s1 (.CLK(clk_lane), .D(req_a), .QN(s1_qn));
  INVx1_ASAP7_75t_R u_req_sync_inv (.A(s1_qn), .Y(s1_a));
  DFFHQNx1_ASAP7_75t_R u_req_sync_s2 (.CLK(clk_lane), .D(s1_a), .QN(s2_qn));
  DFFHQNx1_ASAP7_75t_R r_req_seen (.CLK(clk_lane), .D(s2_qn), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R r_req_echo (.CLK(clk_core), .D(d), .QN(q[2]));
endmodule
