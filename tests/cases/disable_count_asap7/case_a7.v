// Case value probes, ASAP7
module case_a7 (clk, clk2, sel, tm, d, q);
  input clk, clk2, sel, tm, d;
  output [5:0] q;
  wire lo, hi, and_lo, or_hi, sel_n, mclk, tm_d, tm_q, tm_qn, nand_y, en_y;

  // constants from tie cells
  TIELOx1_ASAP7_75t_R u_lo (.L(lo));
  TIEHIx1_ASAP7_75t_R u_hi (.H(hi));
  AND2x2_ASAP7_75t_R u_andlo (.A(lo), .B(d), .Y(and_lo));
  OR2x2_ASAP7_75t_R u_orhi (.A(hi), .B(d), .Y(or_hi));
  DFFHQNx1_ASAP7_75t_R r_lo (.CLK(clk), .D(and_lo), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R r_hi (.CLK(clk), .D(or_hi), .QN(q[1]));

  // clock mux on sel
  INVx1_ASAP7_75t_R u_sinv (.A(sel), .Y(sel_n));
  AO22x1_ASAP7_75t_R u_mux (.A1(clk), .A2(sel_n), .B1(clk2), .B2(sel), .Y(mclk));
  DFFHQNx1_ASAP7_75t_R r_mux (.CLK(mclk), .D(d), .QN(q[2]));

  // test-mode register feeding logic
  DFFHQNx1_ASAP7_75t_R r_tm (.CLK(clk), .D(tm), .QN(tm_qn));
  INVx1_ASAP7_75t_R u_tminv (.A(tm_qn), .Y(tm_q));
  NAND2xp5_ASAP7_75t_R u_nand (.A(tm_q), .B(d), .Y(nand_y));
  DFFHQNx1_ASAP7_75t_R r_nand (.CLK(clk), .D(nand_y), .QN(q[3]));

  // enable gate
  AND2x2_ASAP7_75t_R u_en (.A(tm), .B(sel), .Y(en_y));
  DFFHQNx1_ASAP7_75t_R r_en (.CLK(clk), .D(en_y), .QN(q[4]));
  assign q[5] = 1'b0;
endmodule
