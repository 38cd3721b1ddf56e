# Source and destination clocks, ns
create_clock -name clk_src -period 10.0 [get_ports clk_src]
create_clock -name clk_dst -period 15.0 [get_ports clk_dst]
set_clock_groups -asynchronous -group {clk_src} -group {clk_dst}

# Ports
set_input_delay -clock clk_src -max 3.0 [get_ports d]
set_input_delay -clock clk_src -min 0 [get_ports d]
set_output_delay -clock clk_dst -max 4.5 [get_ports q]
set_output_delay -clock clk_dst -min 0 [get_ports q]
