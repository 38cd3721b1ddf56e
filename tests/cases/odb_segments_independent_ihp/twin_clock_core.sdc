# Faster clock on the core's clock pin, ns
create_clock -name pin_clk -period 1.0 [get_pins u_core/clk]
