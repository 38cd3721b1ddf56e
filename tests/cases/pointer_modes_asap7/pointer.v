// Two-bit pointer whose code a mode input selects
module pointer_modes (clk_a, clk_b, rst_n, sel, dout);
  input clk_a, clk_b, rst_n, sel;
  output dout;
  wire hi, sel_n, s0_qn, s1_qn, s0, s1, s1_n, s0_n, sum, n0, n1;
  wire d1_0_qn, d1_1_qn, d1_0, d1_1, d2_0_qn, d2_1_qn, d2_0, d2_1, meet, r_qn;

  TIEHIx1_ASAP7_75t_R u_hi (.H(hi));
  INVx1_ASAP7_75t_R u_sel_n (.A(sel), .Y(sel_n));

  // Source pointer on clk_a
  DFFASRHQNx1_ASAP7_75t_R s0_reg (.CLK(clk_a), .D(n0), .RESETN(rst_n), .SETN(hi), .QN(s0_qn));
  DFFASRHQNx1_ASAP7_75t_R s1_reg (.CLK(clk_a), .D(n1), .RESETN(rst_n), .SETN(hi), .QN(s1_qn));
  INVx1_ASAP7_75t_R u_s0 (.A(s0_qn), .Y(s0));
  INVx1_ASAP7_75t_R u_s1 (.A(s1_qn), .Y(s1));

  // Next state: Gray count with sel low, binary count with sel high
  XOR2xp5_ASAP7_75t_R u_sum (.A(s1), .B(s0), .Y(sum));
  AO22x1_ASAP7_75t_R u_next1 (.A1(s0), .A2(sel_n), .B1(sum), .B2(sel), .Y(n1));
  AO22x1_ASAP7_75t_R u_next0 (.A1(s1_qn), .A2(sel_n), .B1(s0_qn), .B2(sel), .Y(n0));

  // Two-stage synchronizers on clk_b
  DFFHQNx1_ASAP7_75t_R d1_0_reg (.CLK(clk_b), .D(s0), .QN(d1_0_qn));
  DFFHQNx1_ASAP7_75t_R d1_1_reg (.CLK(clk_b), .D(s1), .QN(d1_1_qn));
  INVx1_ASAP7_75t_R u_d1_0 (.A(d1_0_qn), .Y(d1_0));
  INVx1_ASAP7_75t_R u_d1_1 (.A(d1_1_qn), .Y(d1_1));
  DFFHQNx1_ASAP7_75t_R d2_0_reg (.CLK(clk_b), .D(d1_0), .QN(d2_0_qn));
  DFFHQNx1_ASAP7_75t_R d2_1_reg (.CLK(clk_b), .D(d1_1), .QN(d2_1_qn));
  INVx1_ASAP7_75t_R u_d2_0 (.A(d2_0_qn), .Y(d2_0));
  INVx1_ASAP7_75t_R u_d2_1 (.A(d2_1_qn), .Y(d2_1));

  // Destination logic that reads both bits
  XOR2xp5_ASAP7_75t_R u_meet (.A(d2_0), .B(d2_1), .Y(meet));
  DFFHQNx1_ASAP7_75t_R r_reg (.CLK(clk_b), .D(meet), .QN(r_qn));
  INVx1_ASAP7_75t_R u_dout (.A(r_qn), .Y(dout));
endmodule
