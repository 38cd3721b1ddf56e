# Clocks, ns
create_clock -name clk_a -period 10 [get_ports clk_a]
create_clock -name clk_b -period 15 [get_ports clk_b]
create_clock -name clk_c -period 20 [get_ports clk_c]
