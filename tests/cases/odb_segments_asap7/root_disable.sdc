# Port clock, cut at the clock root module's output
create_clock -name clk -period 1000 [get_ports clk]
set_disable_timing [get_pins u_clocking/clk_o]
