# Core and memory clocks are asynchronous
set_false_path -from [get_clocks clk_mem] -to [get_clocks clk_core]
