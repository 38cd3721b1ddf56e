// Clock probes, ASAP7
module clk_a7 (clk, clk2, clkio, d, en, sel, q);
  input clk, clk2, d, en, sel;
  inout clkio;
  output [15:0] q;
  wire gclk, xclk, div_qn, div_clk, div2_qn, div2_clk, inv_clk, mclk, sel_n, andclk, nandclk;

  // falling-edge flop and latches on clk
  DFFLQNx1_ASAP7_75t_R r_neg (.CLK(clk), .D(d), .QN(q[0]));
  DHLx1_ASAP7_75t_R r_lath (.CLK(clk), .D(d), .Q(q[1]));
  DLLx1_ASAP7_75t_R r_latl (.CLK(clk), .D(d), .Q(q[2]));

  // clock gate
  ICGx1_ASAP7_75t_R u_icg (.CLK(clk), .ENA(en), .SE(1'b0), .GCLK(gclk));
  DFFHQNx1_ASAP7_75t_R r_icg (.CLK(gclk), .D(d), .QN(q[3]));

  // non-unate xor on the clock
  XOR2xp5_ASAP7_75t_R u_xor (.A(clk), .B(en), .Y(xclk));
  DFFHQNx1_ASAP7_75t_R r_xor (.CLK(xclk), .D(d), .QN(q[4]));

  // divide by 2, then by 2 again
  DFFHQNx1_ASAP7_75t_R u_div (.CLK(clk), .D(div_qn), .QN(div_qn));
  INVx1_ASAP7_75t_R u_divinv (.A(div_qn), .Y(div_clk));
  DFFHQNx1_ASAP7_75t_R r_div (.CLK(div_clk), .D(d), .QN(q[5]));
  DFFHQNx1_ASAP7_75t_R u_div2 (.CLK(div_clk), .D(div2_qn), .QN(div2_qn));
  INVx1_ASAP7_75t_R u_div2inv (.A(div2_qn), .Y(div2_clk));
  DFFHQNx1_ASAP7_75t_R r_div2 (.CLK(div2_clk), .D(d), .QN(q[6]));

  // inverted clock
  INVx1_ASAP7_75t_R u_inv (.A(clk), .Y(inv_clk));
  DFFHQNx1_ASAP7_75t_R r_inv (.CLK(inv_clk), .D(d), .QN(q[7]));

  // mux of clk and clk2
  INVx1_ASAP7_75t_R u_sinv (.A(sel), .Y(sel_n));
  AO22x1_ASAP7_75t_R u_mux (.A1(clk), .A2(sel_n), .B1(clk2), .B2(sel), .Y(mclk));
  DFFHQNx1_ASAP7_75t_R r_mux (.CLK(mclk), .D(d), .QN(q[8]));

  // clock from an inout port
  DFFHQNx1_ASAP7_75t_R r_io (.CLK(clkio), .D(d), .QN(q[9]));

  // and/nand of clk with en
  AND2x2_ASAP7_75t_R u_and (.A(clk), .B(en), .Y(andclk));
  DFFHQNx1_ASAP7_75t_R r_and (.CLK(andclk), .D(d), .QN(q[10]));
  NAND2xp5_ASAP7_75t_R u_nand (.A(clk), .B(en), .Y(nandclk));
  DFFHQNx1_ASAP7_75t_R r_nand (.CLK(nandclk), .D(d), .QN(q[11]));

  // unconnected register clock pin
  DFFHQNx1_ASAP7_75t_R r_float (.CLK(), .D(d), .QN(q[12]));
  DFFHQNx1_ASAP7_75t_R r_data (.CLK(d), .D(d), .QN(q[13]));
  assign q[15:14] = 2'b00;
endmodule
