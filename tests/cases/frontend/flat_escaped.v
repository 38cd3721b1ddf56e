module top (clk, d, \q_out[0] , bus_o, en);
  input clk;
  input d;
  input en;
  output \q_out[0] ;
  output [1:0] bus_o;
  wire \u_x.sync_q[0] ;
  wire \u_x.n/1 ;
  wire [3:0] w;
  wire gclk;
  wire \esc_plain ;
  DFFHQNx1_ASAP7_75t_R \u_x.sync_q[0]$_DFF_P_  (.CLK(gclk), .D(d), .QN(\u_x.sync_q[0] ));
  ICGx1_ASAP7_75t_R \gen_lane[0].u_icg  (.CLK(clk), .ENA(en), .SE(1'b0), .GCLK(gclk));
  INVx1_ASAP7_75t_R \a/b  (.A(\u_x.sync_q[0] ), .Y(\u_x.n/1 ));
  INVx1_ASAP7_75t_R \esc_plain  (.A(\u_x.n/1 ), .Y(w[2]));
  INVx1_ASAP7_75t_R u_inv2 (.A(w[2]), .Y(\q_out[0] ));
  BUFx2_ASAP7_75t_R \buf{x}  (.A(w[2]), .Y(bus_o[1]));
  assign bus_o[0] = 1'b0;
endmodule
