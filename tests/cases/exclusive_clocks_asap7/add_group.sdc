create_clock -name clk_fast -period 500 -add [get_ports clk]
set_clock_groups -logically_exclusive -group clk -group clk_fast
