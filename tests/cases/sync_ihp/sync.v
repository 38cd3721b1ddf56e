// Two-stage synchronizer with a hold buffer between the stages, IHP SG13G2
module sync_ihp (clk_src, clk_dst, rst_n, d, q);
  input clk_src, clk_dst, rst_n, d;
  output q;
  wire src_q, s1_q, s1_b, s2_q;

  sg13g2_dfrbpq_1 r_src (.CLK(clk_src), .D(d), .RESET_B(rst_n), .Q(src_q));
  sg13g2_dfrbpq_1 s1 (.CLK(clk_dst), .D(src_q), .RESET_B(rst_n), .Q(s1_q));
  sg13g2_buf_1 u_s1_buf (.A(s1_q), .X(s1_b));
  sg13g2_dfrbpq_1 s2 (.CLK(clk_dst), .D(s1_b), .RESET_B(rst_n), .Q(s2_q));
  sg13g2_dfrbpq_1 r_use (.CLK(clk_dst), .D(s2_q), .RESET_B(rst_n), .Q(q));
endmodule
