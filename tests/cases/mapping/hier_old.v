// Two instances of one block
module blk (clk, d, q);
  input clk;
  input d;
  output q;
  wire n;

  DFFHQNx1_ASAP7_75t_R \r_q$_DFF_P_  (.CLK(clk), .D(d), .QN(n));
  INVx1_ASAP7_75t_R u_inv (.A(n), .Y(q));
endmodule

module top (clk, din, dout);
  input clk;
  input din;
  output dout;
  wire middle;

  blk u_a (.clk(clk), .d(din), .q(middle));
  blk u_c (.clk(clk), .d(middle), .q(dout));
endmodule
