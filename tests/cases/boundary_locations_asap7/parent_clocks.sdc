# Wrapper clocks, ps
create_clock -name clk_core -period 1800 [get_ports clk_core]
create_clock -name clk_bus_2x -period 2000 [get_ports clk_bus_2x]

# Bus clock divided by two for the block
create_generated_clock -name clk_bus -source [get_pins u_bus_div/CLK] -master_clock clk_bus_2x \
    -divide_by 2 [get_pins u_bus_div_buf/Y]
