# False path through the stage output to the register outside
set_false_path -through [get_pins u_s/o] -to [get_pins r_out/D]
