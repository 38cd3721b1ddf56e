# Clock and its divide-by-two, ps
create_clock -name clk -period 1000 [get_ports clk]
create_generated_clock -name clk_div -source [get_pins u_clkdiv/CLK] -master_clock clk \
    -divide_by 2 [get_pins u_clkdiv_buf/Y]

# Ports
set_input_delay -clock clk -max 300 [get_ports {rst_n x_in p_in stat_in ctrl_in cfg_in*}]
set_input_delay -clock clk -min 0 [get_ports {rst_n x_in p_in stat_in ctrl_in cfg_in*}]
set_output_delay -clock clk -max 300 [all_outputs]
set_output_delay -clock clk -min 0 [all_outputs]
