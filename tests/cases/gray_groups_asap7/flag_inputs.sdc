# Source data and destination reset
set_input_delay -clock clk_src -max 300 [get_ports d]
set_input_delay -clock clk_src -min 0 [get_ports d]
set_input_delay -clock clk_dst -max 450 [get_ports rst_dst_n]
set_input_delay -clock clk_dst -min 0 [get_ports rst_dst_n]
