# Core clock, ns
create_clock -name clk_core -period 10 [get_ports clk_core]
