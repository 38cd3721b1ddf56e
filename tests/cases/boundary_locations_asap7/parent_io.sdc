# Core inputs
set_input_delay -clock clk_core -max 540 [get_ports {rst_n lp_mode}]
set_input_delay -clock clk_core -min 0 [get_ports {rst_n lp_mode}]

# Bus inputs and read data on the divided clock
set_input_delay -clock clk_bus -max 1200 [get_ports {bus_wdata dbg_en}]
set_input_delay -clock clk_bus -min 0 [get_ports {bus_wdata dbg_en}]
set_output_delay -clock clk_bus -max 1200 [get_ports bus_rdata]
set_output_delay -clock clk_bus -min 0 [get_ports bus_rdata]

# Bus clocks are asynchronous to the core clock
set_clock_groups -asynchronous -group {clk_core clk_div} -group {clk_bus_2x clk_bus clk_bus2}
