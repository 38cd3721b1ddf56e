# False path through the stage output to the register inside the stage
set_false_path -through [get_pins u_s/o] -to [get_pins u_s/r_back/D]
