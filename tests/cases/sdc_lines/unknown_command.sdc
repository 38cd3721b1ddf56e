# Unknown command on line 3
create_clock -name clk -period 1000 [get_ports clk]
set_clock_magic clk
