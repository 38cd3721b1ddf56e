module sync_b (clk, d, q, qn);
  input clk; input d; output q; output qn;
  wire s1;
  DFFHQNx1_ASAP7_75t_R sync_reg (.CLK(clk), .D(d), .QN(s1));
  DFFHQNx1_ASAP7_75t_R \sync1_reg[0] (.CLK(clk), .D(s1), .QN(qn));
  INVx1_ASAP7_75t_R other (.A(s1), .Y(q));
endmodule
module sync_wrap (clk, d, q, qn, bus);
  input clk; input d; output q; output qn; input [1:0] bus;
  wire mid;
  sync_b u_b (.clk(clk), .d(mid), .q(q), .qn(qn));
  AND2x2_ASAP7_75t_R u_and (.A(d), .B(bus[1]), .Y(mid));
endmodule
module top (clk, rst, din, dout, q2, \odd.port );
  input clk; input rst; input [3:0] din; output [1:0] dout; output q2; input \odd.port ;
  wire n1, \esc.net[2] ;
  sync_wrap u_sync_wrap (.clk(clk), .d(din[0]), .q(dout[0]), .qn(dout[1]), .bus(din[2:1]));
  sync_wrap \gen_lane[0].u_w (.clk(clk), .d(din[3]), .q(n1), .qn(\esc.net[2] ), .bus({rst, \odd.port }));
  BUFx2_ASAP7_75t_R u_buf (.A(n1), .Y(q2));
  DFFHQNx1_ASAP7_75t_R \u_x.sync_q[0]$_DFF_P_ (.CLK(clk), .D(\esc.net[2] ), .QN());
  DFFHQNx1_ASAP7_75t_R \top_reg[1] (.CLK(clk), .D(rst), .QN());
  DFFHQNx1_ASAP7_75t_R \data_reg[1][0] (.CLK(clk), .D(rst), .QN());
endmodule
