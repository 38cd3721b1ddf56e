# Register bus clock, the wrapper's bus clock divided by two
create_clock -name clk_rbus -period 4000 [get_ports clk_rbus]
