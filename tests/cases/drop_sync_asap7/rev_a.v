// Register-bus request synchronizer, revision A, ASAP7
module drop_sync (clk_src, clk_dst, d, q);
  input clk_src, clk_dst, d;
  output q;
  wire src_qn, src_a, sync_qn, sync_a, sync2_qn;

  DFFHQNx1_ASAP7_75t_R r_src (.CLK(clk_src), .D(d), .QN(src_qn));
  INVx1_ASAP7_75t_R u_src_inv (.A(src_qn), .Y(src_a));
  DFFHQNx1_ASAP7_75t_R sync_q (.CLK(clk_dst), .D(src_a), .QN(sync_qn));
  INVx1_ASAP7_75t_R u_sync_inv (.A(sync_qn), .Y(sync_a));
  DFFHQNx1_ASAP7_75t_R sync2_q (.CLK(clk_dst), .D(sync_a), .QN(sync2_qn));
  DFFHQNx1_ASAP7_75t_R r_use (.CLK(clk_dst), .D(sync2_qn), .QN(q));
endmodule
