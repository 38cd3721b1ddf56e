# Wrapper clocks, ps
create_clock -name clk_core -period 1800 [get_ports clk_core]
create_clock -name clk_rbus_2x -period 2000 [get_ports clk_rbus_2x]

# Bus clock divided by two for the block
create_generated_clock -name clk_rbus -source [get_pins u_rbus_div/CLK] -master_clock clk_rbus_2x \
    -divide_by 2 [get_pins u_rbus_div_buf/Y]
