// Wrapper around the pair block
module wrap (clk, x, q, ya, yb);
  input clk;
  input x;
  output [1:0] q;
  output ya;
  output yb;
  top6 u_b (.clk(clk), .x(x), .q(q), .ya(ya), .yb(yb));
endmodule
