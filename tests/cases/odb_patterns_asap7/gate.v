// Clock gates held by constants tied inside a module, ASAP7
module gate (clk, gclk_b, gclk_c);
  input clk;
  output gclk_b;
  output gclk_c;

  AND2x2_ASAP7_75t_R u_and_b (.A(clk), .B(1'b0), .Y(gclk_b));
  OR2x2_ASAP7_75t_R u_or_c (.A(clk), .B(1'b1), .Y(gclk_c));
endmodule

module ctop (clk, d, q);
  input clk;
  input [1:0] d;
  output [1:0] q;
  wire gb;
  wire gc;

  gate u_gate (.clk(clk), .gclk_b(gb), .gclk_c(gc));
  DFFHQNx1_ASAP7_75t_R r_b (.CLK(gb), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R r_c (.CLK(gc), .D(d[1]), .QN(q[1]));
endmodule
