# Core and bus clocks, ps
create_clock -name clk_core -period 1800 [get_ports clk_core]
create_clock -name clk_bus -period 4000 [get_ports clk_bus]

# Divided clocks
create_generated_clock -name clk_div -source [get_pins u_clkdiv/CLK] -master_clock clk_core \
    -divide_by 2 [get_pins u_clkdiv_buf/Y]
create_generated_clock -name clk_bus2 -source [get_pins u_busdiv/CLK] -master_clock clk_bus \
    -divide_by 2 [get_pins u_busdiv_buf/Y]

# Core inputs
set_input_delay -clock clk_core -max 540 [get_ports {rst_n lp_mode}]
set_input_delay -clock clk_core -min 0 [get_ports {rst_n lp_mode}]

# Bus clock is asynchronous to the core clock
set_clock_groups -asynchronous -group {clk_core clk_div} -group {clk_bus clk_bus2}
