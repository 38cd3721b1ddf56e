// Two-stage synchronizers and their faults, ASAP7

// Synchronizer of the form the flow produces, an inverter on each QN
module sync_good (clk_src, clk_dst, d, en, q);
  input clk_src, clk_dst, d, en;
  output q;
  wire src_qn, src_a, s1_qn, s1_a, s2_qn;

  DFFHQNx1_ASAP7_75t_R r_src (.CLK(clk_src), .D(d), .QN(src_qn));
  INVx1_ASAP7_75t_R u_src_inv (.A(src_qn), .Y(src_a));
  DFFHQNx1_ASAP7_75t_R s1 (.CLK(clk_dst), .D(src_a), .QN(s1_qn));
  INVx1_ASAP7_75t_R u_s1_inv (.A(s1_qn), .Y(s1_a));
  DFFHQNx1_ASAP7_75t_R s2 (.CLK(clk_dst), .D(s1_a), .QN(s2_qn));
  DFFHQNx1_ASAP7_75t_R r_use (.CLK(clk_dst), .D(s2_qn), .QN(q));
endmodule

// Hop between the stages through a NAND
module sync_nand (clk_src, clk_dst, d, en, q);
  input clk_src, clk_dst, d, en;
  output q;
  wire src_qn, src_a, s1_qn, s1_a, s2_qn;

  DFFHQNx1_ASAP7_75t_R r_src (.CLK(clk_src), .D(d), .QN(src_qn));
  INVx1_ASAP7_75t_R u_src_inv (.A(src_qn), .Y(src_a));
  DFFHQNx1_ASAP7_75t_R s1 (.CLK(clk_dst), .D(src_a), .QN(s1_qn));
  NAND2xp5_ASAP7_75t_R u_s1_nand (.A(s1_qn), .B(en), .Y(s1_a));
  DFFHQNx1_ASAP7_75t_R s2 (.CLK(clk_dst), .D(s1_a), .QN(s2_qn));
  DFFHQNx1_ASAP7_75t_R r_use (.CLK(clk_dst), .D(s2_qn), .QN(q));
endmodule

// Second stage missing, the first stage feeds logic
module sync_short (clk_src, clk_dst, d, en, q);
  input clk_src, clk_dst, d, en;
  output q;
  wire src_qn, src_a, s1_qn, use_d;

  DFFHQNx1_ASAP7_75t_R r_src (.CLK(clk_src), .D(d), .QN(src_qn));
  INVx1_ASAP7_75t_R u_src_inv (.A(src_qn), .Y(src_a));
  DFFHQNx1_ASAP7_75t_R s1 (.CLK(clk_dst), .D(src_a), .QN(s1_qn));
  AND2x2_ASAP7_75t_R u_use_and (.A(s1_qn), .B(en), .Y(use_d));
  DFFHQNx1_ASAP7_75t_R r_use (.CLK(clk_dst), .D(use_d), .QN(q));
endmodule

// Data held in the source domain and loaded under a synchronized request
module sync_held (clk_src, clk_dst, d, req, en, q);
  input clk_src, clk_dst, d, req, en;
  output [1:0] q;
  wire data_qn, src_qn, src_a, s1_qn, s1_a, s2_qn, load;
  wire hold_d, hold_qn, ctl_qn, ctl, bad_d, bad_qn;

  // source data and request
  DFFHQNx1_ASAP7_75t_R r_data (.CLK(clk_src), .D(d), .QN(data_qn));
  DFFHQNx1_ASAP7_75t_R r_src (.CLK(clk_src), .D(req), .QN(src_qn));

  // request synchronizer
  INVx1_ASAP7_75t_R u_src_inv (.A(src_qn), .Y(src_a));
  DFFHQNx1_ASAP7_75t_R s1 (.CLK(clk_dst), .D(src_a), .QN(s1_qn));
  INVx1_ASAP7_75t_R u_s1_inv (.A(s1_qn), .Y(s1_a));
  DFFHQNx1_ASAP7_75t_R s2 (.CLK(clk_dst), .D(s1_a), .QN(s2_qn));
  INVx1_ASAP7_75t_R u_load_inv (.A(s2_qn), .Y(load));

  // hold register loaded by the synchronized request
  AO22x1_ASAP7_75t_R u_hold_mux (.A1(data_qn), .A2(load), .B1(q[1]), .B2(s2_qn), .Y(hold_d));
  DFFHQNx1_ASAP7_75t_R r_hold (.CLK(clk_dst), .D(hold_d), .QN(hold_qn));
  INVx1_ASAP7_75t_R u_hold_inv (.A(hold_qn), .Y(q[1]));

  // same register loaded by an unsynchronized enable
  DFFHQNx1_ASAP7_75t_R r_ctl (.CLK(clk_dst), .D(en), .QN(ctl_qn));
  INVx1_ASAP7_75t_R u_ctl_inv (.A(ctl_qn), .Y(ctl));
  AO22x1_ASAP7_75t_R u_bad_mux (.A1(data_qn), .A2(ctl), .B1(q[0]), .B2(ctl_qn), .Y(bad_d));
  DFFHQNx1_ASAP7_75t_R r_hold_bad (.CLK(clk_dst), .D(bad_d), .QN(bad_qn));
  INVx1_ASAP7_75t_R u_bad_inv (.A(bad_qn), .Y(q[0]));
endmodule
