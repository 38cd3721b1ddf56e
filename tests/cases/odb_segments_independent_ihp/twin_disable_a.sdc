# Cut at the first of two module pins that share the clock net
set_disable_timing [get_pins u_core/u_twin/clk_a]
