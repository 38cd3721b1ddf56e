# Word, push and up flag on the source clock
set_input_delay -clock clk_src -max 300 [get_ports {d[*] push up_set}]
set_input_delay -clock clk_src -min 0 [get_ports {d[*] push up_set}]
