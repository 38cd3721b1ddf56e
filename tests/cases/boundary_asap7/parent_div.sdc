# Block's core clock divided by two
create_generated_clock -name clk_div -source [get_pins u_blk/u_clkdiv/CLK] -master_clock clk_core \
    -divide_by 2 [get_pins u_blk/u_clkdiv_buf/Y]
