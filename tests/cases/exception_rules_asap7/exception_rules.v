// Exception rule cases, ASAP7
module exception_rules (clk_a, d, tm, q);
  input clk_a, d, tm;
  output [7:0] q;
  wire fp_qn, fp, np_qn, mc_qn, mc, lo, const_y, tm_y, dis_qn, dis;

  // false path pair
  DFFHQNx1_ASAP7_75t_R r_fp_src (.CLK(clk_a), .D(d), .QN(fp_qn));
  INVx1_ASAP7_75t_R u_fp_inv (.A(fp_qn), .Y(fp));
  DFFHQNx1_ASAP7_75t_R r_fp_dst (.CLK(clk_a), .D(fp), .QN(q[0]));

  // r_np_a reaches r_np_b but never r_np_c
  DFFHQNx1_ASAP7_75t_R r_np_a (.CLK(clk_a), .D(d), .QN(np_qn));
  DFFHQNx1_ASAP7_75t_R r_np_b (.CLK(clk_a), .D(np_qn), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R r_np_c (.CLK(clk_a), .D(d), .QN(q[2]));

  // multicycle pair
  DFFHQNx1_ASAP7_75t_R r_mc_src (.CLK(clk_a), .D(d), .QN(mc_qn));
  BUFx2_ASAP7_75t_R u_mc_buf (.A(mc_qn), .Y(mc));
  DFFHQNx1_ASAP7_75t_R r_mc_dst (.CLK(clk_a), .D(mc), .QN(q[3]));

  // constant 0 forced by a tie cell
  TIELOx1_ASAP7_75t_R u_lo (.L(lo));
  AND2x2_ASAP7_75t_R u_const (.A(lo), .B(d), .Y(const_y));
  DFFHQNx1_ASAP7_75t_R r_const (.CLK(clk_a), .D(const_y), .QN(q[4]));

  // test-mode gate, free for a case value
  AND2x2_ASAP7_75t_R u_tm (.A(tm), .B(d), .Y(tm_y));
  DFFHQNx1_ASAP7_75t_R r_tm (.CLK(clk_a), .D(tm_y), .QN(q[5]));

  // buffer whose arc is disabled
  DFFHQNx1_ASAP7_75t_R r_dis_src (.CLK(clk_a), .D(d), .QN(dis_qn));
  BUFx2_ASAP7_75t_R u_dis (.A(dis_qn), .Y(dis));
  DFFHQNx1_ASAP7_75t_R r_dis (.CLK(clk_a), .D(dis), .QN(q[6]));
  DFFHQNx1_ASAP7_75t_R r_spare (.CLK(clk_a), .D(d), .QN(q[7]));
endmodule
