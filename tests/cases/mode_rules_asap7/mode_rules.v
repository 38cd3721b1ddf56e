// Mode comparison cases, ASAP7
module mode_rules (clk_core, rst_n, lp_mode, d, din, q);
  input clk_core, rst_n, lp_mode, d, din;
  output [3:0] q;
  wire hi, div_qn, clk_div, lp_n, clk_lane, ctrl_qn, lane_qn, r1_qn, r1_buf;

  // core clock divided by two
  TIEHIx1_ASAP7_75t_R u_hi (.H(hi));
  DFFASRHQNx1_ASAP7_75t_R u_clkdiv (.CLK(clk_core), .D(div_qn), .RESETN(rst_n), .SETN(hi), .QN(div_qn));
  BUFx2_ASAP7_75t_R u_clkdiv_buf (.A(div_qn), .Y(clk_div));

  // lane clock mux, core clock or core/2
  INVx1_ASAP7_75t_R u_clkmux_sel_n (.A(lp_mode), .Y(lp_n));
  AO22x1_ASAP7_75t_R u_clkmux (.A1(clk_core), .A2(lp_n), .B1(clk_div), .B2(lp_mode), .Y(clk_lane));

  // core to lane and back
  DFFHQNx1_ASAP7_75t_R r_ctrl (.CLK(clk_core), .D(d), .QN(ctrl_qn));
  DFFHQNx1_ASAP7_75t_R r_lane (.CLK(clk_lane), .D(ctrl_qn), .QN(lane_qn));
  DFFHQNx1_ASAP7_75t_R r_result (.CLK(clk_core), .D(lane_qn), .QN(q[0]));

  // r1 reaches r2 only through u1
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk_core), .D(d), .QN(r1_qn));
  BUFx2_ASAP7_75t_R u1 (.A(r1_qn), .Y(r1_buf));
  DFFHQNx1_ASAP7_75t_R r2 (.CLK(clk_core), .D(r1_buf), .QN(q[1]));

  // register behind an input port
  DFFHQNx1_ASAP7_75t_R r_in (.CLK(clk_core), .D(din), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_R r_div (.CLK(clk_div), .D(ctrl_qn), .QN(q[3]));
endmodule
