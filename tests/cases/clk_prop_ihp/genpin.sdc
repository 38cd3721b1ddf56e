# Generated clock on a buffer output
create_generated_clock -name gen_b -source [get_ports clk_b] -divide_by 1 [get_pins u_gbuf1/X]
