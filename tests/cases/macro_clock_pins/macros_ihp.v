// SRAM and register bank, each once clocked and once tied off
module macros_ihp (clk, men, d, bd, q, dout);
  input clk;
  input men;
  input d;
  input bd;
  output q;
  output dout;
  wire off;
  wire [63:0] ram_q;
  wire bank_q;

  sg13g2_tielo u_tie (.L_LO(off));

  RM_IHPSG13_1P_64x64_c2_bm_bist u_sram (.A_CLK(clk), .A_BIST_CLK(off), .A_MEN(men),
    .A_BIST_EN(off), .A_DOUT(ram_q));
  RM_IHPSG13_1P_64x64_c2_bm_bist u_sram_off (.A_CLK(off), .A_BIST_CLK(off), .A_MEN(men),
    .A_BIST_EN(off));

  regbank_1r1w u_bank (.CLK(clk), .D(d), .Q(bank_q), .BIST_CLK(off), .BIST_D(bd),
    .SCAN_CLK(off));
  regbank_1r1w u_bank_off (.CLK(off), .D(d), .BIST_CLK(off), .BIST_D(bd), .SCAN_CLK(off));

  sg13g2_dfrbp_1 r_q (.CLK(clk), .D(bank_q), .RESET_B(men), .Q(q));
  sg13g2_buf_1 u_dout (.A(ram_q[0]), .X(dout));
endmodule
