# Port clock, cut at one of two module pins that share a net
create_clock -name clk -period 1000 [get_ports clk]
set_disable_timing [get_pins u_m/u_p/ca]
