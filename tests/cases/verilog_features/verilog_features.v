// Structural Verilog reader cases, ASAP7
module lane (a, y, bus_in, bus_out);
  input a;
  output y;
  input [3:0] bus_in;
  output [1:0] bus_out;
  wire n1;

  INVx1_ASAP7_75t_R u_inv (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_R u_buf (.A(n1), .Y(y));
  AND2x2_ASAP7_75t_R u_and (.A(bus_in[3]), .B(bus_in[0]), .Y(bus_out[1]));
  assign bus_out[0] = 1'b0;
endmodule

module verilog_features (clk, d, sel, q, data);
  input clk;
  input [7:0] d;
  input sel;
  output [2:0] q;
  output [1:0] data;
  wire [3:0] w;
  wire \esc.name[0] ;
  wire y1;
  wire [1:0] lane_out;

  // positional connection with a concatenation and a part select
  lane u_lane (sel, y1, {d[1:0], w[3:2]}, data);

  // escaped instance names as a flattening synthesis writes them
  INVx1_ASAP7_75t_R \u_x.sync_q[0]$_DFF_P_  (.A(d[7]), .Y(\esc.name[0] ));
  DFFHQNx1_ASAP7_75t_R \gen_lane[0].u_reg  (.CLK(clk), .D(\esc.name[0] ), .QN(q[0]));

  // constant on a pin, an open output and a second lane
  NAND2xp5_ASAP7_75t_R u_const (.A(1'b1), .B(d[5]), .Y());
  lane \gen_lane[1].u_lane  (.a(d[4]), .y(), .bus_in(d[6:3]), .bus_out(lane_out));
  BUFx2_ASAP7_75t_R u_tail (.A(lane_out[1]), .Y(w[0]));

  assign w[3:2] = 2'b10;
  assign q[2] = 1'b1;
  assign q[1] = y1;
endmodule
