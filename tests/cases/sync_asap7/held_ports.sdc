# Request port of the held-data block
set_input_delay -clock clk_src -max 300 [get_ports req]
set_input_delay -clock clk_src -min 0 [get_ports req]
