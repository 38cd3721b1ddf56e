# Asynchronous group without the lane clocks
set_clock_groups -asynchronous -group {clk_core clk_div} -group {clk_rbus}
