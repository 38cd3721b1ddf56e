# Chain clocks
create_clock -name clk -period 500 [get_ports clk]
create_clock -name clk_alt -period 700 [get_ports clk_alt]
set_clock_groups -logically_exclusive -group {clk} -group {clk_alt}

# Select the other clock
set_case_analysis 1 [get_ports sel]

# Data ports
set_input_delay 100 -clock clk [get_ports din]
set_output_delay 100 -clock clk [get_ports dout]
