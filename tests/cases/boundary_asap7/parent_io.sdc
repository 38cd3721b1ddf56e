# Core inputs
set_input_delay -clock clk_core -max 540 [get_ports {cfg_mode lp_mode rst_n}]
set_input_delay -clock clk_core -min 0 [get_ports {cfg_mode lp_mode rst_n}]

# Register bus inputs and read data on the divided clock
set_input_delay -clock clk_rbus -max 1200 [get_ports {rbus_valid rbus_wdata}]
set_input_delay -clock clk_rbus -min 0 [get_ports {rbus_valid rbus_wdata}]
set_output_delay -clock clk_rbus -max 1200 [get_ports rbus_rdata]
set_output_delay -clock clk_rbus -min 0 [get_ports rbus_rdata]
