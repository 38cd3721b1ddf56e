# Port clocks, ps
create_clock -name clk_a -period 1000 [get_ports clk_a]
create_clock -name clk_b -period 1500 [get_ports clk_b]
