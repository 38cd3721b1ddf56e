# Pointer clocks
create_clock -name clk_a -period 1000 [get_ports clk_a]
create_clock -name clk_b -period 1300 [get_ports clk_b]
set_clock_groups -asynchronous -group {clk_a} -group {clk_b}
