// Clock rule cases, ASAP7
module clock_rules (clk_a, clk_b, clk_c, sel, byp, pol, en, s1, s2, s3, lp_dis, d, q);
  input clk_a, clk_b, clk_c, sel, byp, pol, en, s1, s2, s3, lp_dis, d;
  output [7:0] q;
  wire sel_n, mux_clk, lo, gclk, byp_n, byp_clk, clk_a_n, pol_n, pol_clk;
  wire div1, div2, s1_n, s2_n, s3_n, m1, m2, m3, lp_clk, lp_fb, lp_fbx;

  // mux between two clocks
  INVx1_ASAP7_75t_R u_sel_inv (.A(sel), .Y(sel_n));
  AO22x1_ASAP7_75t_R u_mux (.A1(clk_a), .A2(sel_n), .B1(clk_b), .B2(sel), .Y(mux_clk));
  DFFHQNx1_ASAP7_75t_R r_mux (.CLK(mux_clk), .D(d), .QN(q[0]));

  // clock gate with a bypass mux
  TIELOx1_ASAP7_75t_R u_lo (.L(lo));
  ICGx1_ASAP7_75t_R u_icg (.CLK(clk_a), .ENA(en), .SE(lo), .GCLK(gclk));
  INVx1_ASAP7_75t_R u_byp_inv (.A(byp), .Y(byp_n));
  AO22x1_ASAP7_75t_R u_byp (.A1(gclk), .A2(byp_n), .B1(clk_a), .B2(byp), .Y(byp_clk));
  DFFHQNx1_ASAP7_75t_R r_byp (.CLK(byp_clk), .D(d), .QN(q[1]));

  // polarity mux
  INVx1_ASAP7_75t_R u_clk_inv (.A(clk_a), .Y(clk_a_n));
  INVx1_ASAP7_75t_R u_pol_inv (.A(pol), .Y(pol_n));
  AO22x1_ASAP7_75t_R u_pol (.A1(clk_a), .A2(pol_n), .B1(clk_a_n), .B2(pol), .Y(pol_clk));
  DFFHQNx1_ASAP7_75t_R r_pol (.CLK(pol_clk), .D(d), .QN(q[2]));

  // two toggle dividers in a chain
  DFFHQNx1_ASAP7_75t_R u_div1 (.CLK(clk_a), .D(div1), .QN(div1));
  DFFHQNx1_ASAP7_75t_R u_div2 (.CLK(div1), .D(div2), .QN(div2));
  DFFHQNx1_ASAP7_75t_R r_div1 (.CLK(div1), .D(d), .QN(q[3]));
  DFFHQNx1_ASAP7_75t_R r_div2 (.CLK(div2), .D(d), .QN(q[4]));

  // three mux stages, both inputs of each on the same clock
  INVx1_ASAP7_75t_R u_s1_inv (.A(s1), .Y(s1_n));
  INVx1_ASAP7_75t_R u_s2_inv (.A(s2), .Y(s2_n));
  INVx1_ASAP7_75t_R u_s3_inv (.A(s3), .Y(s3_n));
  AO22x1_ASAP7_75t_R u_m1 (.A1(clk_b), .A2(s1_n), .B1(clk_b), .B2(s1), .Y(m1));
  AO22x1_ASAP7_75t_R u_m2 (.A1(m1), .A2(s2_n), .B1(m1), .B2(s2), .Y(m2));
  AO22x1_ASAP7_75t_R u_m3 (.A1(m2), .A2(s3_n), .B1(m2), .B2(s3), .Y(m3));
  DFFHQNx1_ASAP7_75t_R r_m3 (.CLK(m3), .D(d), .QN(q[5]));

  // third clock, direct and through a loop
  DFFHQNx1_ASAP7_75t_R r_c (.CLK(clk_c), .D(d), .QN(q[6]));
  NAND2xp5_ASAP7_75t_R u_lp_nand (.A(clk_c), .B(lp_fbx), .Y(lp_clk));
  INVx1_ASAP7_75t_R u_lp_inv (.A(lp_clk), .Y(lp_fb));
  OR2x2_ASAP7_75t_R u_lp_or (.A(lp_fb), .B(lp_dis), .Y(lp_fbx));
  DFFHQNx1_ASAP7_75t_R r_lp (.CLK(lp_clk), .D(d), .QN(q[7]));
endmodule
