# Bus inputs and read data, budgets against the wrapper
set_input_delay -clock clk_bus -max 20 [get_ports wdata]
set_input_delay -clock clk_bus -min 75 [get_ports wdata]
set_input_delay -clock clk_bus -max 600 [get_ports dbg_en]
set_input_delay -clock clk_bus -min 0 [get_ports dbg_en]
set_output_delay -clock clk_bus -max 30 [get_ports rdata]
set_output_delay -clock clk_bus -min -13 [get_ports rdata]
