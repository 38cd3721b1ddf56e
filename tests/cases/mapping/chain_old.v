// Register chain
module chain (clk, clk_alt, sel, din, dout);
  input clk;
  input clk_alt;
  input sel;
  input din;
  output dout;
  wire sel_n;
  wire clk_reg;
  wire q0n;
  wire q1n;
  wire q2n;
  wire q3n;
  wire q4n;
  wire q5n;
  wire q6n;
  wire q0;
  wire q1;
  wire q2;
  wire q3;
  wire q4;
  wire q5;
  wire q6;

  INVx1_ASAP7_75t_R u_seln (.A(sel), .Y(sel_n));
  AO22x1_ASAP7_75t_R u_clkmux (.A1(clk), .A2(sel_n), .B1(clk_alt), .B2(sel), .Y(clk_reg));

  DFFHQNx1_ASAP7_75t_R \r0_q$_DFF_P_  (.CLK(clk_reg), .D(din), .QN(q0n));
  INVx1_ASAP7_75t_R u_inv0 (.A(q0n), .Y(q0));
  DFFHQNx1_ASAP7_75t_R \r1_q$_DFF_P_  (.CLK(clk_reg), .D(q0), .QN(q1n));
  INVx1_ASAP7_75t_R u_inv1 (.A(q1n), .Y(q1));
  DFFHQNx1_ASAP7_75t_R \r2_q$_DFF_P_  (.CLK(clk_reg), .D(q1), .QN(q2n));
  INVx1_ASAP7_75t_R u_inv2 (.A(q2n), .Y(q2));
  DFFHQNx1_ASAP7_75t_R \r3_q$_DFF_P_  (.CLK(clk_reg), .D(q2), .QN(q3n));
  INVx1_ASAP7_75t_R u_inv3 (.A(q3n), .Y(q3));
  DFFHQNx1_ASAP7_75t_R \r4_q$_DFF_P_  (.CLK(clk_reg), .D(q3), .QN(q4n));
  INVx1_ASAP7_75t_R u_inv4 (.A(q4n), .Y(q4));
  DFFHQNx1_ASAP7_75t_R \r5_q$_DFF_P_  (.CLK(clk_reg), .D(q4), .QN(q5n));
  INVx1_ASAP7_75t_R u_inv5 (.A(q5n), .Y(q5));
  DFFHQNx1_ASAP7_75t_R \r6_q$_DFF_P_  (.CLK(clk_reg), .D(q5), .QN(q6n));
  INVx1_ASAP7_75t_R u_inv6 (.A(q6n), .Y(q6));
  BUFx2_ASAP7_75t_R u_out (.A(q6), .Y(dout));
endmodule
