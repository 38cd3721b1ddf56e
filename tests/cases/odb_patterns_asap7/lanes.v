// Lane under a top with a clock gate, a pass-through, a tie and unused ports, ASAP7
module leafmod (clk, d, q);
  input clk;
  input d;
  output q;

  DFFHQNx1_ASAP7_75t_R \g_bit[0].r_reg (.CLK(clk), .D(d), .QN(q));
endmodule

module lane (clk, en, d, q, thru_in, thru_out, tie_out, unused_in, unused_out);
  input clk;
  input en;
  input [1:0] d;
  output [1:0] q;
  input thru_in;
  output thru_out;
  output tie_out;
  input unused_in;
  output unused_out;
  wire clk_gated;

  ICGx1_ASAP7_75t_R \g_lane[0].u_icg (.CLK(clk), .ENA(en), .SE(1'b0), .GCLK(clk_gated));
  DFFHQNx1_ASAP7_75t_R \q_reg[0] (.CLK(clk_gated), .D(d[0]), .QN(q[0]));
  leafmod u_sub (.clk(clk_gated), .d(d[1]), .q(q[1]));
  assign thru_out = thru_in;
  assign tie_out = 1'b0;
endmodule

module rtop (clk, en, d, q, a, y, t, sel, z);
  input clk;
  input en;
  input [1:0] d;
  output [1:0] q;
  input a;
  output y;
  output t;
  input sel;
  output z;

  lane u_lanes (.clk(clk), .en(en), .d(d), .q(q), .thru_in(a), .thru_out(y), .tie_out(t),
                .unused_in(), .unused_out());
  DFFHQNx1_ASAP7_75t_R r_top (.CLK(clk), .D(sel), .QN(z));
endmodule
