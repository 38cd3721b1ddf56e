// Boundary block, ASAP7
module bnd_block (clk_core, clk_rbus, rst_n, lp_mode, cfg_mode, valid, wdata, rdata);
  input clk_core, clk_rbus, rst_n, lp_mode, cfg_mode, valid, wdata;
  output rdata;
  wire hi, div_qn, clk_div, lp_n, clk_lane, valid_qn, wdata_qn, cfg_qn, lane_qn;
  wire core_qn, status_qn, div_reg_qn;

  // core clock divided by two
  TIEHIx1_ASAP7_75t_R u_hi (.H(hi));
  DFFASRHQNx1_ASAP7_75t_R u_clkdiv (.CLK(clk_core), .D(div_qn), .RESETN(rst_n), .SETN(hi), .QN(div_qn));
  BUFx2_ASAP7_75t_R u_clkdiv_buf (.A(div_qn), .Y(clk_div));

  // lane clock mux, core clock or core/2
  INVx1_ASAP7_75t_R u_clkmux_sel_n (.A(lp_mode), .Y(lp_n));
  AO22x1_ASAP7_75t_R u_clkmux (.A1(clk_core), .A2(lp_n), .B1(clk_div), .B2(lp_mode), .Y(clk_lane));

  // core registers
  DFFHQNx1_ASAP7_75t_R r_cfg (.CLK(clk_core), .D(cfg_mode), .QN(cfg_qn));
  DFFHQNx1_ASAP7_75t_R r_lane (.CLK(clk_lane), .D(cfg_qn), .QN(lane_qn));
  DFFHQNx1_ASAP7_75t_R r_core (.CLK(clk_core), .D(lane_qn), .QN(core_qn));

  // register bus inputs and read data
  DFFHQNx1_ASAP7_75t_R r_valid (.CLK(clk_rbus), .D(valid), .QN(valid_qn));
  DFFHQNx1_ASAP7_75t_R r_wdata (.CLK(clk_rbus), .D(wdata), .QN(wdata_qn));
  INVx1_ASAP7_75t_R u_rdata_inv (.A(wdata_qn), .Y(rdata));
  DFFHQNx1_ASAP7_75t_R r_status (.CLK(clk_rbus), .D(valid_qn), .QN(status_qn));
  DFFHQNx1_ASAP7_75t_R r_div (.CLK(clk_div), .D(cfg_qn), .QN(div_reg_qn));
endmodule
