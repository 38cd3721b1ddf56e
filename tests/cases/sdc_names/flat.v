module flat (clk, rst, din, dout, \cfg.mode[1] );
  input clk; input rst; input [3:0] din; output [1:0] dout; input \cfg.mode[1] ;
  wire [3:0] \u_x.acc_q ;
  wire \esc.net[2] ;
  wire \u_a/u_b/n1 ;
  wire [1:0] \gen_lane[0].u_lane.v ;
  DFFHQNx1_ASAP7_75t_R \u_x.sync_q[0]$_DFF_P_ (.CLK(clk), .D(din[0]), .QN(\u_x.acc_q [0]));
  DFFHQNx1_ASAP7_75t_R \u_x.sync_q[1]$_DFF_P_ (.CLK(clk), .D(din[1]), .QN(\u_x.acc_q [1]));
  DFFHQNx1_ASAP7_75t_R \gen_lane[0].u_lane.acc_q[3]$_DFF_P_ (.CLK(clk), .D(\u_x.acc_q [1]), .QN(\gen_lane[0].u_lane.v [0]));
  DFFHQNx1_ASAP7_75t_R \gen_lane[1].u_lane.acc_q[3]$_DFF_P_ (.CLK(clk), .D(\u_x.acc_q [0]), .QN(\gen_lane[0].u_lane.v [1]));
  DFFHQNx1_ASAP7_75t_R \u_a/u_b/sync_reg (.CLK(clk), .D(rst), .QN(\u_a/u_b/n1 ));
  INVx1_ASAP7_75t_R \u_a/u_b/inv (.A(\u_a/u_b/n1 ), .Y(\esc.net[2] ));
  BUFx2_ASAP7_75t_R u_buf (.A(\esc.net[2] ), .Y(dout[0]));
  AND2x2_ASAP7_75t_R \and[3] (.A(\cfg.mode[1] ), .B(din[3]), .Y(dout[1]));
  DFFHQNx1_ASAP7_75t_R \mem[2][5] (.CLK(clk), .D(din[2]), .QN(\u_x.acc_q [2]));
  DFFHQNx1_ASAP7_75t_R bs_reg (.CLK(clk), .D(din[2]), .QN(\u_x.acc_q [3]));
endmodule
