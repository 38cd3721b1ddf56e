# Core, divided and register-bus clocks, ps
create_clock -name clk_core -period 1800 [get_ports clk_core]
create_generated_clock -name clk_div -source [get_pins u_clkdiv/CLK] -master_clock clk_core \
    -divide_by 2 [get_pins u_clkdiv_buf/Y]
create_clock -name clk_rbus -period 2000 [get_ports clk_rbus]

# Ports
set_input_delay -clock clk_core -max 540 [get_ports {d lp_mode rst_n}]
set_input_delay -clock clk_core -min 0 [get_ports {d lp_mode rst_n}]
set_input_delay -clock clk_rbus -max 600 [get_ports req]
set_input_delay -clock clk_rbus -min 0 [get_ports req]
set_output_delay -clock clk_core -max 540 [all_outputs]
set_output_delay -clock clk_core -min 0 [all_outputs]
