# Data input
set_input_delay -clock clk_core -max 540 [get_ports din]
set_input_delay -clock clk_core -min 0 [get_ports din]
