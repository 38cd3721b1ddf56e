# Mux clocks exclusive
set_clock_groups -logically_exclusive -group clk_a -group clk_b
