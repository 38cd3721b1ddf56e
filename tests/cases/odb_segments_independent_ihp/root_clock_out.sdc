# Lane clock on the clock root's output pin, ns
create_clock -name lane_clk -period 1.8 [get_pins u_clock_root/clk_out]
