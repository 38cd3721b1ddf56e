create_generated_clock -name div -source [get_ports clk] -edges {2 4 6} [get_pins u_div/QN]
