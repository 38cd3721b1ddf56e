# Core and register-bus clocks, ps
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_rbus -period 3000 [get_ports clk_rbus]
