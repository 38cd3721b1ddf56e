// Register pair with both clock pins on one flat net
module twin (clk_a, clk_b, rst_n, d, q);
  input clk_a;
  input clk_b;
  input rst_n;
  input [1:0] d;
  output [1:0] q;
  sg13g2_dfrbpq_1 r_a (.CLK(clk_a), .D(d[0]), .RESET_B(rst_n), .Q(q[0]));
  sg13g2_dfrbpq_1 r_b (.CLK(clk_b), .D(d[1]), .RESET_B(rst_n), .Q(q[1]));
endmodule

module core (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input [1:0] d;
  output q;
  wire [1:0] pair_q;
  wire handoff;
  twin u_twin (.clk_a(clk), .clk_b(clk), .rst_n(rst_n), .d(d), .q(pair_q));
  sg13g2_xor2_1 u_mix (.A(pair_q[0]), .B(pair_q[1]), .X(handoff));
  sg13g2_dfrbpq_1 r_core (.CLK(clk), .D(handoff), .RESET_B(rst_n), .Q(q));
endmodule

module twin_top (clk, rst_n, d, q, y);
  input clk;
  input rst_n;
  input [1:0] d;
  output q;
  output y;
  wire core_q;
  core u_core (.clk(clk), .rst_n(rst_n), .d(d), .q(core_q));
  sg13g2_dfrbpq_1 r_top (.CLK(clk), .D(core_q), .RESET_B(rst_n), .Q(q));
  sg13g2_buf_1 u_out (.A(core_q), .X(y));
endmodule
