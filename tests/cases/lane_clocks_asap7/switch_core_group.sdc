# Lane clock declared unrelated to its own master
set_clock_groups -asynchronous -group {lane_core} -group {clk_core}
