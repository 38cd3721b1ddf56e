# Block's divided clocks, the bus one derived from the wrapper's bus clock
create_generated_clock -name clk_div -source [get_pins u_blk/u_clkdiv/CLK] -master_clock clk_core \
    -divide_by 2 [get_pins u_blk/u_clkdiv_buf/Y]
create_generated_clock -name clk_bus2 -source [get_pins u_bus_div/CLK] -master_clock clk_bus_2x \
    -divide_by 2 [get_pins u_blk/u_busdiv_buf/Y]
