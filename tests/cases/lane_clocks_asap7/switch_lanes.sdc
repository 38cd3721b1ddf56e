# Both clocks pass the lane mux
create_generated_clock -name lane_core -source [get_pins u_clkmux/A1] -master_clock clk_core \
    -divide_by 1 -add [get_pins u_clkmux/Y]
create_generated_clock -name lane_div -source [get_pins u_clkmux/B1] -master_clock clk_div \
    -divide_by 1 -add [get_pins u_clkmux/Y]
set_clock_groups -physically_exclusive -group {lane_core} -group {lane_div}
