# Core ports
set_input_delay -clock clk_core -max 300 [get_ports d]
set_input_delay -clock clk_core -min 0 [get_ports d]
set_output_delay -clock clk_core -max 300 [get_ports {q[0] q[1]}]
set_output_delay -clock clk_core -min 0 [get_ports {q[0] q[1]}]

# Register-bus ports
set_input_delay -clock clk_rbus -max 900 [get_ports rbus_req]
set_input_delay -clock clk_rbus -min 0 [get_ports rbus_req]
set_output_delay -clock clk_rbus -max 900 [get_ports {q[2]}]
set_output_delay -clock clk_rbus -min 0 [get_ports {q[2]}]
