// Thin wrapper around twin_top
module twin_wrap (clk, rst_n, d, q, y);
  input clk;
  input rst_n;
  input [1:0] d;
  output q;
  output y;
  twin_top u_blk (.clk(clk), .rst_n(rst_n), .d(d), .q(q), .y(y));
endmodule
