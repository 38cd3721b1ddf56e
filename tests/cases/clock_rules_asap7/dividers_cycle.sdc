# Divider chain, each clock derived from the other
create_generated_clock -name div1_clk -source [get_pins u_div2/QN] -divide_by 2 [get_pins u_div1/QN]
create_generated_clock -name div2_clk -source [get_pins u_div1/QN] -divide_by 2 [get_pins u_div2/QN]
