# Generated lane clocks named because the timer's groups leave them out
set_clock_groups -asynchronous -group {clk_core clk_div lane_core lane_div} -group {clk_rbus}
