// Clock gate with a bypass mux, IHP SG13G2
module icg_bypass (clk_core, icg_en, icg_bypass, rst_n, d, q);
  input clk_core, icg_en, icg_bypass, rst_n;
  input [3:0] d;
  output [3:0] q;
  wire icg_gclk, byp_clk;

  sg13g2_lgcp_1 u_icg (.CLK(clk_core), .GATE(icg_en), .GCLK(icg_gclk));
  sg13g2_mux2_1 u_byp (.A0(icg_gclk), .A1(clk_core), .S(icg_bypass), .X(byp_clk));

  sg13g2_dfrbpq_1 r_q0 (.CLK(byp_clk), .D(d[0]), .RESET_B(rst_n), .Q(q[0]));
  sg13g2_dfrbpq_1 r_q1 (.CLK(byp_clk), .D(d[1]), .RESET_B(rst_n), .Q(q[1]));
  sg13g2_dfrbpq_1 r_q2 (.CLK(byp_clk), .D(d[2]), .RESET_B(rst_n), .Q(q[2]));
  sg13g2_dfrbpq_1 r_q3 (.CLK(byp_clk), .D(d[3]), .RESET_B(rst_n), .Q(q[3]));
endmodule
