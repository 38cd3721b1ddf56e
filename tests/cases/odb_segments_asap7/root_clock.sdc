# Port clock, and a lane clock on the clock root module's output, ps
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name lclk -period 900 [get_pins u_clocking/clk_o]
