// Block with a divided bus clock and a tied-off debug input, ASAP7
module loc_block (clk_core, clk_bus, rst_n, lp_mode, dbg_en, wdata, rdata);
  input clk_core, clk_bus, rst_n, lp_mode, dbg_en, wdata;
  output rdata;
  wire hi, lo, div_qn, clk_div, lp_n, clk_lane, core_qn, lane_qn;
  wire busdiv_qn, clk_bus2, wdata_qn, slow_qn, dbg_d, dbg_qn;

  TIEHIx1_ASAP7_75t_R u_hi (.H(hi));
  TIELOx1_ASAP7_75t_R u_lo (.L(lo));

  // core clock divided by two
  DFFASRHQNx1_ASAP7_75t_R u_clkdiv (.CLK(clk_core), .D(div_qn), .RESETN(rst_n), .SETN(hi), .QN(div_qn));
  BUFx2_ASAP7_75t_R u_clkdiv_buf (.A(div_qn), .Y(clk_div));

  // lane clock mux, core clock or core/2
  INVx1_ASAP7_75t_R u_clkmux_sel_n (.A(lp_mode), .Y(lp_n));
  AO22x1_ASAP7_75t_R u_clkmux (.A1(clk_core), .A2(lp_n), .B1(clk_div), .B2(lp_mode), .Y(clk_lane));

  // core and lane registers
  DFFHQNx1_ASAP7_75t_R r_core (.CLK(clk_core), .D(lane_qn), .QN(core_qn));
  DFFHQNx1_ASAP7_75t_R r_lane (.CLK(clk_lane), .D(core_qn), .QN(lane_qn));

  // bus clock divided by two
  DFFHQNx1_ASAP7_75t_R u_busdiv (.CLK(clk_bus), .D(busdiv_qn), .QN(busdiv_qn));
  BUFx2_ASAP7_75t_R u_busdiv_buf (.A(busdiv_qn), .Y(clk_bus2));

  // bus write data, read data and a register on the divided bus clock
  DFFHQNx1_ASAP7_75t_R r_wdata (.CLK(clk_bus), .D(wdata), .QN(wdata_qn));
  INVx1_ASAP7_75t_R u_rdata_inv (.A(wdata_qn), .Y(rdata));
  DFFHQNx1_ASAP7_75t_R r_slow (.CLK(clk_bus2), .D(wdata_qn), .QN(slow_qn));

  // debug enable, tied off in this build
  AND2x2_ASAP7_75t_R u_dbg_gate (.A(dbg_en), .B(lo), .Y(dbg_d));
  DFFHQNx1_ASAP7_75t_R r_dbg (.CLK(clk_bus), .D(dbg_d), .QN(dbg_qn));
endmodule
