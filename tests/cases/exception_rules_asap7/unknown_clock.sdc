# Scan clock exists in scan mode only
set_clock_groups -asynchronous -group {clk_a} -group {clk_scan}
