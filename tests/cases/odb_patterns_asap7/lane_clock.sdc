# Port clock, with a faster clock on the lane's own clock pin, ps
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name lclk -period 500 [get_pins u_lanes/clk]
