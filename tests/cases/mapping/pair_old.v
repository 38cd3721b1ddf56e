// A counter bit and two registers of equal structure
module pair (clk, din, dout);
  input clk;
  input din;
  output dout;
  wire c_n, c, p_n, q_n, both;

  DFFHQNx1_ASAP7_75t_R \u_a.cnt_q[0]$_DFF_P_  (.CLK(clk), .D(din), .QN(c_n));
  INVx1_ASAP7_75t_R u_i0 (.A(c_n), .Y(c));
  DFFHQNx1_ASAP7_75t_R \p_q$_DFF_P_  (.CLK(clk), .D(c), .QN(p_n));
  DFFHQNx1_ASAP7_75t_R \q_q$_DFF_P_  (.CLK(clk), .D(c), .QN(q_n));
  AND2x2_ASAP7_75t_R u_and (.A(p_n), .B(q_n), .Y(both));
  INVx1_ASAP7_75t_R u_i1 (.A(both), .Y(dout));
endmodule
