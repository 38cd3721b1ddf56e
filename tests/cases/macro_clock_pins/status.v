// Status macro launched on the falling edge
module status (clk, stat);
  input clk;
  output stat;

  regbank_status u_status (.STAT_CLK(clk), .STAT(stat));
endmodule
