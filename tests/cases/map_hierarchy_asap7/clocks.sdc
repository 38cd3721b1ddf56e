# Core and register bus clocks, ps
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_rbus -period 1500 [get_ports clk_rbus]
set_clock_groups -asynchronous -group {clk_core} -group {clk_rbus}

# Register bus inputs
set_input_delay -clock clk_rbus -max 400 [get_ports {req wdata start stop}]
set_input_delay -clock clk_rbus -min 0 [get_ports {req wdata start stop}]

# Core ports
set_input_delay -clock clk_core -max 300 [get_ports lane_in*]
set_input_delay -clock clk_core -min 0 [get_ports lane_in*]
set_output_delay -clock clk_core -max 300 [all_outputs]
set_output_delay -clock clk_core -min 0 [all_outputs]
