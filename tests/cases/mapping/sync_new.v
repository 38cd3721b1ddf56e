// Two-stage synchronizer, stages meta_q and sync_q
module sync_top (clk_a, clk_b, din, dout);
  input clk_a;
  input clk_b;
  input din;
  output dout;
  wire src_n, src, s1_n, s1, s2_n, s2, d_n;

  DFFHQNx1_ASAP7_75t_R \src_q$_DFF_P_  (.CLK(clk_a), .D(din), .QN(src_n));
  INVx1_ASAP7_75t_R u_i0 (.A(src_n), .Y(src));
  DFFHQNx1_ASAP7_75t_R \u_s.meta_q$_DFF_P_  (.CLK(clk_b), .D(src), .QN(s1_n));
  INVx1_ASAP7_75t_R u_i1 (.A(s1_n), .Y(s1));
  DFFHQNx1_ASAP7_75t_R \u_s.sync_q$_DFF_P_  (.CLK(clk_b), .D(s1), .QN(s2_n));
  INVx1_ASAP7_75t_R u_i2 (.A(s2_n), .Y(s2));
  DFFHQNx1_ASAP7_75t_R \dst_q$_DFF_P_  (.CLK(clk_b), .D(s2), .QN(d_n));
  INVx1_ASAP7_75t_R u_i3 (.A(d_n), .Y(dout));
endmodule
