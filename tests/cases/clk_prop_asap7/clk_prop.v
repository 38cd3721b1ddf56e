// Clock propagation cases, ASAP7
module clk_prop (clk_a, clk_b, clk_c, sel, en, lp_dis, d, q);
  input clk_a, clk_b, clk_c, sel, en, lp_dis, d;
  output [10:0] q;
  wire sel_n, mux_clk, inv1_clk, inv2_clk, inv3_clk, lo, gclk, hi, hi_n, tie_clk;
  wire gen_src, gen_clk, lp_clk, lp_fb, lp_fbx;

  // clock mux, select from a port
  INVx1_ASAP7_75t_R u_sinv (.A(sel), .Y(sel_n));
  AO22x1_ASAP7_75t_R u_mux (.A1(clk_a), .A2(sel_n), .B1(clk_b), .B2(sel), .Y(mux_clk));
  DFFHQNx1_ASAP7_75t_R r_mux (.CLK(mux_clk), .D(d), .QN(q[0]));

  // inverter chain
  INVx1_ASAP7_75t_R u_inv1 (.A(clk_a), .Y(inv1_clk));
  INVx1_ASAP7_75t_R u_inv2 (.A(inv1_clk), .Y(inv2_clk));
  INVx1_ASAP7_75t_R u_inv3 (.A(inv2_clk), .Y(inv3_clk));
  DFFHQNx1_ASAP7_75t_R r_inv1 (.CLK(inv1_clk), .D(d), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R r_inv2 (.CLK(inv2_clk), .D(d), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_R r_inv3 (.CLK(inv3_clk), .D(d), .QN(q[3]));

  // clock gate
  TIELOx1_ASAP7_75t_R u_lo (.L(lo));
  ICGx1_ASAP7_75t_R u_icg (.CLK(clk_a), .ENA(en), .SE(lo), .GCLK(gclk));
  DFFHQNx1_ASAP7_75t_R r_icg (.CLK(gclk), .D(d), .QN(q[4]));

  // clock mux, select from a tie cell
  TIEHIx1_ASAP7_75t_R u_hi (.H(hi));
  INVx1_ASAP7_75t_R u_tinv (.A(hi), .Y(hi_n));
  AO22x1_ASAP7_75t_R u_tmux (.A1(clk_a), .A2(hi_n), .B1(clk_b), .B2(hi), .Y(tie_clk));
  DFFHQNx1_ASAP7_75t_R r_tie (.CLK(tie_clk), .D(d), .QN(q[5]));

  // buffer pair that can carry a generated clock
  BUFx2_ASAP7_75t_R u_gbuf1 (.A(clk_b), .Y(gen_src));
  BUFx2_ASAP7_75t_R u_gbuf2 (.A(gen_src), .Y(gen_clk));
  DFFHQNx1_ASAP7_75t_R r_gen (.CLK(gen_clk), .D(d), .QN(q[6]));
  DLLx1_ASAP7_75t_R r_latch (.CLK(gen_src), .D(d), .Q(q[7]));

  // combinational loop on the clock path
  NAND2xp5_ASAP7_75t_R u_lp_nand (.A(clk_c), .B(lp_fbx), .Y(lp_clk));
  INVx1_ASAP7_75t_R u_lp_inv (.A(lp_clk), .Y(lp_fb));
  OR2x2_ASAP7_75t_R u_lp_or (.A(lp_fb), .B(lp_dis), .Y(lp_fbx));
  DFFHQNx1_ASAP7_75t_R r_lp (.CLK(lp_clk), .D(d), .QN(q[8]));
  DFFHQNx1_ASAP7_75t_R r_lpfb (.CLK(lp_fbx), .D(d), .QN(q[9]));

  // register clocked from a data port
  DFFHQNx1_ASAP7_75t_R r_data (.CLK(d), .D(d), .QN(q[10]));
endmodule
