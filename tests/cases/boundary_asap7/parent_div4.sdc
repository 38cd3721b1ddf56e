# Block's core clock divided by four
create_generated_clock -name clk_div -source [get_pins u_blk/u_clkdiv/CLK] -master_clock clk_core \
    -divide_by 4 [get_pins u_blk/u_clkdiv_buf/Y]
