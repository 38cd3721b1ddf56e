// Boundary wrapper, ASAP7
module bnd_top (clk_core, clk_rbus_2x, rst_n, lp_mode, cfg_mode, rbus_valid, rbus_wdata, rbus_rdata);
  input clk_core, clk_rbus_2x, rst_n, lp_mode, cfg_mode, rbus_valid, rbus_wdata;
  output rbus_rdata;
  wire hi, rbus_qn, rbus_div, rbus_tree, clk_rbus, wdata_qn, wdata_a, wdata_b, rdata;

  // bus clock divided by two for the block, then two clock-tree buffers
  TIEHIx1_ASAP7_75t_R u_hi (.H(hi));
  DFFASRHQNx1_ASAP7_75t_R u_rbus_div (.CLK(clk_rbus_2x), .D(rbus_qn), .RESETN(rst_n), .SETN(hi), .QN(rbus_qn));
  BUFx2_ASAP7_75t_R u_rbus_div_buf (.A(rbus_qn), .Y(rbus_div));
  BUFx2_ASAP7_75t_R u_rbus_tree0 (.A(rbus_div), .Y(rbus_tree));
  BUFx2_ASAP7_75t_R u_rbus_tree1 (.A(rbus_tree), .Y(clk_rbus));

  // write data registered on the divided clock
  DFFHQNx1_ASAP7_75t_R r_wdata (.CLK(clk_rbus), .D(rbus_wdata), .QN(wdata_qn));
  INVx1_ASAP7_75t_R u_wdata_inv (.A(wdata_qn), .Y(wdata_a));
  BUFx2_ASAP7_75t_R u_wdata_buf (.A(wdata_a), .Y(wdata_b));

  // read data captured on the divided clock
  DFFHQNx1_ASAP7_75t_R r_rdata (.CLK(clk_rbus), .D(rdata), .QN(rbus_rdata));

  bnd_block u_blk (.clk_core(clk_core), .clk_rbus(clk_rbus), .rst_n(rst_n), .lp_mode(lp_mode),
                   .cfg_mode(cfg_mode), .valid(rbus_valid), .wdata(wdata_b), .rdata(rdata));
endmodule
