# Faster clock on a module pin inside the block, ns
create_clock -name pin_clk -period 1.0 [get_pins u_blk/u_core/u_twin/clk_a]
