# One generated clock per mux input, kept apart
create_generated_clock -name mux_a -source [get_pins u_mux/A1] -master_clock clk_a -divide_by 1 -add [get_pins u_mux/Y]
create_generated_clock -name mux_b -source [get_pins u_mux/B1] -master_clock clk_b -divide_by 1 -add [get_pins u_mux/Y]
set_clock_groups -logically_exclusive -group mux_a -group mux_b
