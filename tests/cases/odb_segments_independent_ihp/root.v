// Clock root module that also clocks a register of its own
module clock_root (clk, rst_n, d, clk_out, q);
  input clk;
  input rst_n;
  input d;
  output clk_out;
  output q;
  sg13g2_buf_1 u_root (.A(clk), .X(clk_out));
  sg13g2_dfrbpq_1 r_local (.CLK(clk_out), .D(d), .RESET_B(rst_n), .Q(q));
endmodule

module root_top (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input [2:0] d;
  output [2:0] q;
  wire lane_clk;
  clock_root u_clock_root (.clk(clk), .rst_n(rst_n), .d(d[0]), .clk_out(lane_clk), .q(q[0]));
  sg13g2_dfrbpq_1 r_lane0 (.CLK(lane_clk), .D(d[1]), .RESET_B(rst_n), .Q(q[1]));
  sg13g2_dfrbpq_1 r_lane1 (.CLK(lane_clk), .D(d[2]), .RESET_B(rst_n), .Q(q[2]));
endmodule
