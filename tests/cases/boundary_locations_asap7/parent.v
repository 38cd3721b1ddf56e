// Wrapper of the block, ASAP7
module loc_top (clk_core, clk_bus_2x, rst_n, lp_mode, dbg_en, bus_wdata, bus_rdata);
  input clk_core, clk_bus_2x, rst_n, lp_mode, dbg_en, bus_wdata;
  output bus_rdata;
  wire hi, bus_qn, clk_bus, wdata_qn, wdata_a, rdata;

  // bus clock divided by two for the block
  TIEHIx1_ASAP7_75t_R u_hi (.H(hi));
  DFFASRHQNx1_ASAP7_75t_R u_bus_div (.CLK(clk_bus_2x), .D(bus_qn), .RESETN(rst_n), .SETN(hi), .QN(bus_qn));
  BUFx2_ASAP7_75t_R u_bus_div_buf (.A(bus_qn), .Y(clk_bus));

  // write data registered on the divided clock
  DFFHQNx1_ASAP7_75t_R r_wdata (.CLK(clk_bus), .D(bus_wdata), .QN(wdata_qn));
  INVx1_ASAP7_75t_R u_wdata_inv (.A(wdata_qn), .Y(wdata_a));

  // read data captured on the divided clock
  DFFHQNx1_ASAP7_75t_R r_rdata (.CLK(clk_bus), .D(rdata), .QN(bus_rdata));

  loc_block u_blk (.clk_core(clk_core), .clk_bus(clk_bus), .rst_n(rst_n), .lp_mode(lp_mode),
                   .dbg_en(dbg_en), .wdata(wdata_a), .rdata(rdata));
endmodule
