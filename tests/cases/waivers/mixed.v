// Two clocks meeting at a mux, IHP SG13G2
module mixed (clk_a, clk_b, sel, rst_n, d, q);
  input clk_a, clk_b, sel, rst_n, d;
  output q;
  wire mux_clk;

  sg13g2_mux2_1 u_mux (.A0(clk_a), .A1(clk_b), .S(sel), .X(mux_clk));
  sg13g2_dfrbpq_1 r_q (.CLK(mux_clk), .D(d), .RESET_B(rst_n), .Q(q));
endmodule
