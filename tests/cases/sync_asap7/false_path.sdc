# Crossing waived at the first stage
set_false_path -from [get_clocks clk_src] -to [get_pins s1/D]
