# Functional clock, ps
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay -clock clk -max 300 [get_ports d]
set_input_delay -clock clk -min 0 [get_ports d]
set_output_delay -clock clk -max 300 [get_ports q]
set_output_delay -clock clk -min 0 [get_ports q]
