# Core and divided clock declared unrelated
set_clock_groups -asynchronous -group {clk_core} -group {clk_div}
