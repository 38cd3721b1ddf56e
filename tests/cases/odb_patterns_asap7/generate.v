// Generate names with dots and brackets at both levels, ASAP7
module lane (clk, d, q);
  input clk;
  input [1:0] d;
  output [1:0] q;
  wire [1:0] foo;
  wire \bar[1] ;

  INVx1_ASAP7_75t_R \u_inv[0] (.A(d[0]), .Y(foo[0]));
  INVx1_ASAP7_75t_R \u_inv[1] (.A(d[1]), .Y(foo[1]));
  INVx1_ASAP7_75t_R u_esc (.A(foo[1]), .Y(\bar[1] ));
  DFFHQNx1_ASAP7_75t_R \mem[3][1]$_DFF_P_ (.CLK(clk), .D(foo[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R \g_x[2].u_r.q_reg[5] (.CLK(clk), .D(\bar[1] ), .QN(q[1]));
endmodule

module btop (clk, d, q);
  input clk;
  input [3:0] d;
  output [3:0] q;

  lane \g_lane[0].u_lane (.clk(clk), .d(d[1:0]), .q(q[1:0]));
  lane u_lanes (.clk(clk), .d(d[3:2]), .q(q[3:2]));
  BUFx2_ASAP7_75t_R \clkbuf_0_u_lanes/g_lane[0].clk (.A(clk), .Y());
endmodule
