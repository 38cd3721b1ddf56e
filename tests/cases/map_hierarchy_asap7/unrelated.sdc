# Clock and ports, ps
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay -clock clk 200 [all_inputs]
set_output_delay -clock clk 200 [all_outputs]
