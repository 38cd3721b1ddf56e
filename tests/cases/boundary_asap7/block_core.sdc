# Core and divided clocks, ps
create_clock -name clk_core -period 1800 [get_ports clk_core]
create_generated_clock -name clk_div -source [get_pins u_clkdiv/CLK] -master_clock clk_core \
    -divide_by 2 [get_pins u_clkdiv_buf/Y]

# Core inputs
set_input_delay -clock clk_core -max 540 [get_ports {cfg_mode lp_mode rst_n}]
set_input_delay -clock clk_core -min 0 [get_ports {cfg_mode lp_mode rst_n}]
