create_clock -name clk -period 1000 [get_ports clk]
create_clock -name clk2 -period 1300 [get_ports clk2]
set_clock_groups -physically_exclusive -group clk -group clk2
