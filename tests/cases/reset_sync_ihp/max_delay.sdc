# Each crossing is bounded by one core period and loses its hold check
set_max_delay -ignore_clock_latency -from [get_clocks clk_mem] -to [get_clocks clk_core] $core_period
set_false_path -hold -from [get_clocks clk_mem] -to [get_clocks clk_core]
