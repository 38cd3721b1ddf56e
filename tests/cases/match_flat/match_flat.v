// Flat netlist with escaped names for object matching, ASAP7
module match_flat (clk, en, din, dout);
  input clk;
  input [1:0] en;
  input [1:0] din;
  output [1:0] dout;
  wire \gen_lane[0].gclk , \gen_lane[1].gclk ;
  wire \u_x.sync_q[0] , \u_x.sync_q[1] ;
  wire \u_x.sync_q[0]_n ;
  ICGx1_ASAP7_75t_R \gen_lane[0].u_icg  (.CLK(clk), .ENA(en[0]), .SE(1'b0), .GCLK(\gen_lane[0].gclk ));
  ICGx1_ASAP7_75t_R \gen_lane[1].u_icg  (.CLK(clk), .ENA(en[1]), .SE(1'b0), .GCLK(\gen_lane[1].gclk ));
  DFFHQNx1_ASAP7_75t_R \u_x.sync_q[0]$_DFF_P_  (.CLK(\gen_lane[0].gclk ), .D(din[0]), .QN(\u_x.sync_q[0] ));
  DFFHQNx1_ASAP7_75t_R \u_x.sync_q[1]$_DFF_P_  (.CLK(\gen_lane[1].gclk ), .D(din[1]), .QN(\u_x.sync_q[1] ));
  INVx1_ASAP7_75t_R \u_x.inv[0]  (.A(\u_x.sync_q[0] ), .Y(\u_x.sync_q[0]_n ));
  DFFHQNx1_ASAP7_75t_R \gen_lane[0].u_lane.acc_q[3]$_DFF_P_  (.CLK(\gen_lane[0].gclk ), .D(\u_x.sync_q[0]_n ), .QN(dout[0]));
  BUFx2_ASAP7_75t_R plain_buf (.A(\u_x.sync_q[1] ), .Y(dout[1]));
endmodule
