// Configuration registers, divided clock, swapped names and a register pair, revision A, ASAP7
module drop_edits (clk, rst_n, cfg_in, x_in, p_in, stat_in, ctrl_in, cfg_out, q, stat_out, ctrl_out);
  input clk, rst_n, x_in, p_in, stat_in, ctrl_in;
  input [3:0] cfg_in;
  output [3:0] cfg_out;
  output q, stat_out, ctrl_out;
  wire hi, div_qn, clk_div, y_qn, x_qn, pair_a_qn, pair_b_qn, div_reg_qn;

  // clock divided by two
  TIEHIx1_ASAP7_75t_R u_hi (.H(hi));
  DFFASRHQNx1_ASAP7_75t_R u_clkdiv (.CLK(clk), .D(div_qn), .RESETN(rst_n), .SETN(hi), .QN(div_qn));
  BUFx2_ASAP7_75t_R u_clkdiv_buf (.A(div_qn), .Y(clk_div));

  // configuration registers
  DFFHQNx1_ASAP7_75t_R cfg_q_0 (.CLK(clk), .D(cfg_in[0]), .QN(cfg_out[0]));
  DFFHQNx1_ASAP7_75t_R cfg_q_1 (.CLK(clk), .D(cfg_in[1]), .QN(cfg_out[1]));
  DFFHQNx1_ASAP7_75t_R cfg_q_2 (.CLK(clk), .D(cfg_in[2]), .QN(cfg_out[2]));
  DFFHQNx1_ASAP7_75t_R cfg_q_3 (.CLK(clk), .D(cfg_in[3]), .QN(cfg_out[3]));

  // status and control registers
  DFFHQNx1_ASAP7_75t_R stat_q (.CLK(clk), .D(stat_in), .QN(stat_out));
  DFFHQNx1_ASAP7_75t_R ctrl_q (.CLK(clk), .D(ctrl_in), .QN(ctrl_out));

  // r_x on the full-rate clock
  DFFHQNx1_ASAP7_75t_R r_y (.CLK(clk), .D(x_in), .QN(y_qn));
  DFFHQNx1_ASAP7_75t_R r_x (.CLK(clk), .D(y_qn), .QN(x_qn));
  DFFHQNx1_ASAP7_75t_R r_div (.CLK(clk_div), .D(x_qn), .QN(div_reg_qn));

  // two spare registers of identical structure
  DFFHQNx1_ASAP7_75t_R pair_a (.CLK(clk), .D(p_in), .QN(pair_a_qn));
  DFFHQNx1_ASAP7_75t_R pair_b (.CLK(clk), .D(p_in), .QN(pair_b_qn));
  BUFx2_ASAP7_75t_R u_div_out (.A(div_reg_qn), .Y(q));
endmodule
