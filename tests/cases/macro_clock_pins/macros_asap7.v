// Register file, once clocked and once tied off
module macros_asap7 (clk, ce, we, d, q, dout);
  input clk;
  input ce;
  input we;
  input d;
  output q;
  output dout;
  wire off;
  wire qn;
  wire [31:0] ram_q;

  TIELOx1_ASAP7_75t_R u_tie (.L(off));

  fakeram7_256x32 u_ram (.clk(clk), .ce_in(ce), .we_in(we), .rd_out(ram_q));
  fakeram7_256x32 u_ram_off (.clk(off), .ce_in(ce), .we_in(we));

  DFFHQNx1_ASAP7_75t_R r_q (.CLK(clk), .D(d), .QN(qn));
  INVx1_ASAP7_75t_R u_q (.A(qn), .Y(q));
  BUFx2_ASAP7_75t_R u_dout (.A(ram_q[0]), .Y(dout));
endmodule
