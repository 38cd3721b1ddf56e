# Core clock, ns
create_clock -name clk_core -period 5.0 [get_ports clk_core]

# Request side
set_input_delay -clock clk_core -max 1.5 [get_ports {rst_n req_valid req_data[*] mem_ack}]
set_input_delay -clock clk_core -min 0 [get_ports {rst_n req_valid req_data[*] mem_ack}]

# Memory side
set_input_delay -clock clk_core -max 3.0 [get_ports mem_req_ready]
set_input_delay -clock clk_core -min 0 [get_ports mem_req_ready]
set_output_delay -clock clk_core -max 1.5 [all_outputs]
set_output_delay -clock clk_core -min 0 [all_outputs]

# Request data is held for two cycles
set_multicycle_path -setup 2 -from [get_ports {req_data[*]}] -to [get_pins {req_q*/D}]
set_multicycle_path -hold 1 -from [get_ports {req_data[*]}] -to [get_pins {req_q*/D}]

# Ready settles late on the memory side
set_multicycle_path -setup 2 -from [get_ports mem_req_ready] -to [all_registers -data_pins]
set_multicycle_path -hold 1 -from [get_ports mem_req_ready] -to [all_registers -data_pins]
