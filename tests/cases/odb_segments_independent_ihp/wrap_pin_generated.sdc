# Port clock divided by two on a module pin inside the block
create_generated_clock -name pin_div -source [get_ports clk] -divide_by 2 \
    [get_pins u_blk/u_core/u_twin/clk_a]
