# Synchronizer clocks
create_clock -name clk_a -period 1000 [get_ports clk_a]
create_clock -name clk_b -period 800 [get_ports clk_b]
set_clock_groups -asynchronous -group {clk_a} -group {clk_b}

# Data ports
set_input_delay 200 -clock clk_a [get_ports din]
set_output_delay 200 -clock clk_b [get_ports dout]

# Crossing into clk_b lands on the first stage
set_false_path -to [get_pins {u_s.sync_q*/D}]

# Bound the hop out of the second stage
set_max_delay 700 -from [get_pins {u_s.sync2_q*/CLK}] -to [get_pins {dst_q*/D}]
