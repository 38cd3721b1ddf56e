create_clock -name clk -period 1000 [get_ports clk]
create_clock -name clk2 -period 1300 [get_ports clk2]
set_input_delay 100 -clock clk [get_ports in2]
set_output_delay 100 -clock clk [get_ports out1]
