# Divider chain, first source on the other clock port
create_generated_clock -name div1_clk -source [get_ports clk_b] -divide_by 2 [get_pins u_div1/QN]
create_generated_clock -name div2_clk -source [get_pins u_div1/QN] -divide_by 2 [get_pins u_div2/QN]
