# Third port clock, ps
create_clock -name clk_c -period 2000 [get_ports clk_c]
