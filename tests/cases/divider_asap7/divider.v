// Toggle dividers, ASAP7
module divider (clk, rst_n, d, q);
  input clk, rst_n, d;
  output [1:0] q;
  wire hi, div_asr, div_plain;

  // divider with asynchronous set and reset, QN preset to 1 in reset
  TIEHIx1_ASAP7_75t_R u_hi (.H(hi));
  DFFASRHQNx1_ASAP7_75t_R u_div_asr (.CLK(clk), .D(div_asr), .RESETN(rst_n), .SETN(hi), .QN(div_asr));
  DFFHQNx1_ASAP7_75t_R r_asr (.CLK(div_asr), .D(d), .QN(q[0]));

  // divider without reset
  DFFHQNx1_ASAP7_75t_R u_div_plain (.CLK(clk), .D(div_plain), .QN(div_plain));
  DFFHQNx1_ASAP7_75t_R r_plain (.CLK(div_plain), .D(d), .QN(q[1]));
endmodule
