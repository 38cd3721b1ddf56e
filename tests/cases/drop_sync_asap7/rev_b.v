// Register-bus request synchronizer, revision B with renamed stages, ASAP7
module drop_sync (clk_src, clk_dst, d, q);
  input clk_src, clk_dst, d;
  output q;
  wire src_qn, src_a, meta_qn, meta_a, sync_qn;

  DFFHQNx1_ASAP7_75t_R r_src (.CLK(clk_src), .D(d), .QN(src_qn));
  INVx1_ASAP7_75t_R u_src_inv (.A(src_qn), .Y(src_a));
  DFFHQNx1_ASAP7_75t_R meta_q (.CLK(clk_dst), .D(src_a), .QN(meta_qn));
  INVx1_ASAP7_75t_R u_meta_inv (.A(meta_qn), .Y(meta_a));
  DFFHQNx1_ASAP7_75t_R sync_q (.CLK(clk_dst), .D(meta_a), .QN(sync_qn));
  DFFHQNx1_ASAP7_75t_R r_use (.CLK(clk_dst), .D(sync_qn), .QN(q));
endmodule
