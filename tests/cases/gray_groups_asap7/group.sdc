# Source and destination are asynchronous
set_clock_groups -asynchronous -group {clk_src} -group {clk_dst}
