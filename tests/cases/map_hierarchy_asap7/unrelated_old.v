// Kept pipeline and a status block
module misc (clk, a, b, x, y);
  input clk;
  input a;
  input b;
  output x;
  output y;
  wire keep_qn, keep_q, keep2_qn, stat_qn, stat_q, sel_qn;

  // kept pipeline
  DFFHQNx1_ASAP7_75t_R \r_keep$_DFF_P_  (.CLK(clk), .D(b), .QN(keep_qn));
  INVx1_ASAP7_75t_R u_keep_inv (.A(keep_qn), .Y(keep_q));
  DFFHQNx1_ASAP7_75t_R \r_keep2$_DFF_P_  (.CLK(clk), .D(keep_q), .QN(keep2_qn));
  INVx1_ASAP7_75t_R u_y_inv (.A(keep2_qn), .Y(y));

  // status block
  DFFHQNx1_ASAP7_75t_R \u_stat.r$_DFF_P_  (.CLK(clk), .D(a), .QN(stat_qn));
  INVx1_ASAP7_75t_R \u_stat.u_inv  (.A(stat_qn), .Y(stat_q));
  DFFHQNx1_ASAP7_75t_R \u_stat.sel_q$_DFF_P_  (.CLK(clk), .D(stat_q), .QN(sel_qn));
  INVx1_ASAP7_75t_R \u_stat.u_x_inv  (.A(sel_qn), .Y(x));
endmodule
