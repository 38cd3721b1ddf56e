# Core and register bus are asynchronous
set_clock_groups -asynchronous -group {clk_core} -group {clk_rbus}
