# Block's divided clocks
create_generated_clock -name clk_div -source [get_pins u_blk/u_clkdiv/CLK] -master_clock clk_core \
    -divide_by 2 [get_pins u_blk/u_clkdiv_buf/Y]
create_generated_clock -name clk_bus2 -source [get_pins u_blk/u_busdiv/CLK] -master_clock clk_bus \
    -divide_by 2 [get_pins u_blk/u_busdiv_buf/Y]
