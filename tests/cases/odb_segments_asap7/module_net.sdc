# Port clock, and a false path through a module net named after no pin, ps
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay -clock clk 100 [get_ports x]
set_false_path -through [get_nets u_m/w]
