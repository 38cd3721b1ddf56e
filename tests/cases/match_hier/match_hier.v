// Three-level netlist for object matching, ASAP7
module sync_b (clk, d, q, y);
  input clk, d;
  output q, y;
  wire s1, s1_n;
  DFFHQNx1_ASAP7_75t_R sync_reg (.CLK(clk), .D(d), .QN(s1));
  INVx1_ASAP7_75t_R other (.A(s1), .Y(s1_n));
  DFFHQNx1_ASAP7_75t_R sync1_reg_q (.CLK(clk), .D(s1_n), .QN(q));
  BUFx2_ASAP7_75t_R u_out (.A(s1_n), .Y(y));
endmodule

module sync_wrap (clk, d, q, y);
  input clk, d;
  output q, y;
  wire mid;
  DFFHQNx1_ASAP7_75t_R sync1_reg (.CLK(clk), .D(d), .QN(mid));
  sync_b u_b (.clk(clk), .d(mid), .q(q), .y(y));
endmodule

module core (clk, a, z);
  input clk, a;
  output z;
  wire t;
  DFFHQNx1_ASAP7_75t_R data_reg (.CLK(clk), .D(a), .QN(t));
  INVx1_ASAP7_75t_R sync_inv (.A(t), .Y(z));
endmodule

module match_hier (clk, din, dout, data_out, sync_out);
  input clk;
  input [1:0] din;
  output dout;
  output [1:0] data_out;
  output sync_out;
  wire sq, sy, cz;
  sync_wrap u_sync_wrap (.clk(clk), .d(din[0]), .q(sq), .y(sy));
  core u_core (.clk(clk), .a(din[1]), .z(cz));
  DFFHQNx1_ASAP7_75t_R sync1_reg_0 (.CLK(clk), .D(sq), .QN(dout));
  BUFx2_ASAP7_75t_R buf_top (.A(cz), .Y(data_out[0]));
  BUFx2_ASAP7_75t_R buf_sync (.A(sy), .Y(data_out[1]));
  INVx1_ASAP7_75t_R inv_top (.A(sq), .Y(sync_out));
endmodule
