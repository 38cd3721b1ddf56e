# Faster clock on the first of two module pins that share the clock net, ns
create_clock -name pin_clk -period 1.0 [get_pins u_core/u_twin/clk_a]
