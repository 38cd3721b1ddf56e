// Two stages under a top with an inverted clock and a clock mux
module stage (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output q;
  wire middle;

  sg13g2_dfrbp_1 r_a (.CLK(clk), .D(d), .RESET_B(rst_n), .Q(middle));
  sg13g2_dfrbp_1 r_b (.CLK(clk), .D(middle), .RESET_B(rst_n), .Q(q));
endmodule

module hier_top (clk_a, clk_b, sel, rst_n, d, q);
  input clk_a;
  input clk_b;
  input sel;
  input rst_n;
  input d;
  output q;
  wire clk_a_n;
  wire clk_mux;
  wire middle;

  sg13g2_inv_1 u_clk_inv (.A(clk_a), .Y(clk_a_n));
  sg13g2_mux2_1 u_clk_mux (.A0(clk_a), .A1(clk_b), .S(sel), .X(clk_mux));
  stage u_s0 (.clk(clk_a_n), .rst_n(rst_n), .d(d), .q(middle));
  stage u_s1 (.clk(clk_mux), .rst_n(rst_n), .d(middle), .q(q));
endmodule
