# Core clock, ns
create_clock -name clk_core -period 5.0 [get_ports clk_core]

# Fill and read ports
set_input_delay -clock clk_core -max 1.5 [get_ports {rst_n fill fill_idx[*] fill_data[*] rd_idx[*]}]
set_input_delay -clock clk_core -min 0 [get_ports {rst_n fill fill_idx[*] fill_data[*] rd_idx[*]}]
set_output_delay -clock clk_core -max 1.5 [all_outputs]
set_output_delay -clock clk_core -min 0 [all_outputs]
