# Source reset and loaded bits
set_input_delay -clock clk_src -max 300 [get_ports {rst_src_n ld_in0 ld_in1}]
set_input_delay -clock clk_src -min 0 [get_ports {rst_src_n ld_in0 ld_in1}]
