# Wrapper clock, and a faster clock on one of two block module pins that share a net, ps
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name hc -period 500 [get_pins u_b/u_m/u_p/ca]
