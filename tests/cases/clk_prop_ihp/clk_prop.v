// Clock propagation cases, IHP SG13G2
module clk_prop (clk_a, clk_b, clk_c, sel, en, lp_dis, rst_n, d, q);
  input clk_a, clk_b, clk_c, sel, en, lp_dis, rst_n, d;
  output [10:0] q;
  wire mux_clk, inv1_clk, inv2_clk, inv3_clk, gclk, hi, tie_clk;
  wire gen_src, gen_clk, lp_clk, lp_fb, lp_fbx;

  // clock mux, select from a port
  sg13g2_mux2_1 u_mux (.A0(clk_a), .A1(clk_b), .S(sel), .X(mux_clk));
  sg13g2_dfrbpq_1 r_mux (.CLK(mux_clk), .D(d), .RESET_B(rst_n), .Q(q[0]));

  // inverter chain
  sg13g2_inv_1 u_inv1 (.A(clk_a), .Y(inv1_clk));
  sg13g2_inv_1 u_inv2 (.A(inv1_clk), .Y(inv2_clk));
  sg13g2_inv_1 u_inv3 (.A(inv2_clk), .Y(inv3_clk));
  sg13g2_dfrbpq_1 r_inv1 (.CLK(inv1_clk), .D(d), .RESET_B(rst_n), .Q(q[1]));
  sg13g2_dfrbpq_1 r_inv2 (.CLK(inv2_clk), .D(d), .RESET_B(rst_n), .Q(q[2]));
  sg13g2_dfrbpq_1 r_inv3 (.CLK(inv3_clk), .D(d), .RESET_B(rst_n), .Q(q[3]));

  // clock gate
  sg13g2_lgcp_1 u_icg (.CLK(clk_a), .GATE(en), .GCLK(gclk));
  sg13g2_dfrbpq_1 r_icg (.CLK(gclk), .D(d), .RESET_B(rst_n), .Q(q[4]));

  // clock mux, select from a tie cell
  sg13g2_tiehi u_hi (.L_HI(hi));
  sg13g2_mux2_1 u_tmux (.A0(clk_a), .A1(clk_b), .S(hi), .X(tie_clk));
  sg13g2_dfrbpq_1 r_tie (.CLK(tie_clk), .D(d), .RESET_B(rst_n), .Q(q[5]));

  // buffer pair that can carry a generated clock
  sg13g2_buf_1 u_gbuf1 (.A(clk_b), .X(gen_src));
  sg13g2_buf_1 u_gbuf2 (.A(gen_src), .X(gen_clk));
  sg13g2_dfrbpq_1 r_gen (.CLK(gen_clk), .D(d), .RESET_B(rst_n), .Q(q[6]));
  sg13g2_dlhq_1 r_latch (.GATE(gen_src), .D(d), .Q(q[7]));

  // combinational loop on the clock path
  sg13g2_nand2_1 u_lp_nand (.A(clk_c), .B(lp_fbx), .Y(lp_clk));
  sg13g2_inv_1 u_lp_inv (.A(lp_clk), .Y(lp_fb));
  sg13g2_or2_1 u_lp_or (.A(lp_fb), .B(lp_dis), .X(lp_fbx));
  sg13g2_dfrbpq_1 r_lp (.CLK(lp_clk), .D(d), .RESET_B(rst_n), .Q(q[8]));
  sg13g2_dfrbpq_1 r_lpfb (.CLK(lp_fbx), .D(d), .RESET_B(rst_n), .Q(q[9]));

  // register clocked from a data port
  sg13g2_dfrbpq_1 r_data (.CLK(d), .D(d), .RESET_B(rst_n), .Q(q[10]));
endmodule
