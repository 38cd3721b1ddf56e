# Port clock of through_hier, ns
create_clock -name clk -period 2.0 [get_ports clk]
set_input_delay -clock clk 0.2 [get_ports {d rst_n}]
set_output_delay -clock clk 0.2 [get_ports y]
