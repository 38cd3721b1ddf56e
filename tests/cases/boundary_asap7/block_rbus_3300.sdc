# Register bus clock
create_clock -name clk_rbus -period 3300 [get_ports clk_rbus]
