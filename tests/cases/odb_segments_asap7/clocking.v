// Clock root inside a module
module clocking (clk, clk_o);
  input clk;
  output clk_o;
  BUFx2_ASAP7_75t_R u_root (.A(clk), .Y(clk_o));
endmodule

module ktop (clk, d, q);
  input clk;
  input [1:0] d;
  output [1:0] q;
  wire lane_clk;
  clocking u_clocking (.clk(clk), .clk_o(lane_clk));
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(lane_clk), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(lane_clk), .D(d[1]), .QN(q[1]));
endmodule
