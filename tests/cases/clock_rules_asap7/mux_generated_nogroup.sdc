# One generated clock per mux input, no group
create_generated_clock -name mux_a -source [get_pins u_mux/A1] -master_clock clk_a -divide_by 1 -add [get_pins u_mux/Y]
create_generated_clock -name mux_b -source [get_pins u_mux/B1] -master_clock clk_b -divide_by 1 -add [get_pins u_mux/Y]
