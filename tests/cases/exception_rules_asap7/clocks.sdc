# Clock and ports, ps
create_clock -name clk_a -period 1000 [get_ports clk_a]
set_input_delay -clock clk_a -max 300 [get_ports {d tm}]
set_input_delay -clock clk_a -min 0 [get_ports {d tm}]
set_output_delay -clock clk_a -max 300 [get_ports q*]
set_output_delay -clock clk_a -min 0 [get_ports q*]
