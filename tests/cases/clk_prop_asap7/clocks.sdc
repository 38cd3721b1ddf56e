# Clocks, ps
create_clock -name clk_a -period 1000 [get_ports clk_a]
create_clock -name clk_b -period 1500 [get_ports clk_b]
create_clock -name clk_c -period 2000 [get_ports clk_c]
