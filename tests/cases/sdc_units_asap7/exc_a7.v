// Exception probes, ASAP7
module exc_a7 (clk, clk2, in1, in2, out1, q);
  input clk, clk2, in1, in2;
  output out1;
  output [3:0] q;
  wire a_qn, a_buf, c_qn, and_y, n_qn, g_qn, f_in;

  // same-clock pair through a buffer
  DFFHQNx1_ASAP7_75t_R r_a (.CLK(clk), .D(in2), .QN(a_qn));
  BUFx2_ASAP7_75t_R u_buf (.A(a_qn), .Y(a_buf));
  DFFHQNx1_ASAP7_75t_R r_b (.CLK(clk), .D(a_buf), .QN(q[0]));

  // crossing into clk2
  DFFHQNx1_ASAP7_75t_R r_c (.CLK(clk), .D(in2), .QN(c_qn));
  AND2x2_ASAP7_75t_R u_and (.A(a_qn), .B(c_qn), .Y(and_y));
  DFFHQNx1_ASAP7_75t_R r_d (.CLK(clk2), .D(and_y), .QN(q[1]));

  // falling-edge launch
  DFFLQNx1_ASAP7_75t_R r_n (.CLK(clk), .D(in2), .QN(n_qn));
  DFFHQNx1_ASAP7_75t_R r_e (.CLK(clk), .D(n_qn), .QN(q[2]));

  // ports
  BUFx2_ASAP7_75t_R u_inbuf (.A(in1), .Y(f_in));
  DFFHQNx1_ASAP7_75t_R r_f (.CLK(clk), .D(f_in), .QN(q[3]));
  DFFHQNx1_ASAP7_75t_R r_g (.CLK(clk), .D(in2), .QN(g_qn));
  BUFx2_ASAP7_75t_R u_outbuf (.A(g_qn), .Y(out1));
endmodule
