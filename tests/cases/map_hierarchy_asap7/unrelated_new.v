// Kept pipeline, the status block removed and a trace block added

// Trace of the kept pipeline
module trace (clk, d, q);
  input clk;
  input d;
  output q;
  wire r_qn, r_q, t0_qn, t0_q, t1_qn;

  DFFHQNx1_ASAP7_75t_R \r$_DFF_P_  (.CLK(clk), .D(d), .QN(r_qn));
  INVx1_ASAP7_75t_R u_r_inv (.A(r_qn), .Y(r_q));
  DFFHQNx1_ASAP7_75t_R \trace_q[0]$_DFF_P_  (.CLK(clk), .D(r_q), .QN(t0_qn));
  INVx1_ASAP7_75t_R u_t0_inv (.A(t0_qn), .Y(t0_q));
  DFFHQNx1_ASAP7_75t_R \trace_q[1]$_DFF_P_  (.CLK(clk), .D(t0_q), .QN(t1_qn));
  INVx1_ASAP7_75t_R u_t1_inv (.A(t1_qn), .Y(q));
endmodule

module misc (clk, b, y, dbg);
  input clk;
  input b;
  output y;
  output dbg;
  wire keep_qn, keep_q, keep2_qn;

  // kept pipeline
  DFFHQNx1_ASAP7_75t_R \r_keep$_DFF_P_  (.CLK(clk), .D(b), .QN(keep_qn));
  INVx1_ASAP7_75t_R u_keep_inv (.A(keep_qn), .Y(keep_q));
  DFFHQNx1_ASAP7_75t_R \r_keep2$_DFF_P_  (.CLK(clk), .D(keep_q), .QN(keep2_qn));
  INVx1_ASAP7_75t_R u_y_inv (.A(keep2_qn), .Y(y));

  trace u_dbg (.clk(clk), .d(keep_q), .q(dbg));
endmodule
