# Cut at the clock root's output pin
set_disable_timing [get_pins u_clock_root/clk_out]
