create_generated_clock -name div -source [get_ports clk] -divide_by 2 [get_pins u_div/QN]
create_generated_clock -name div2 -source [get_pins u_div2/CLK] -master_clock div -divide_by 2 [get_pins u_div2/QN]
