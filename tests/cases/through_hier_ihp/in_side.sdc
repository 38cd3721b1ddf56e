# False path through the stage input to the register beside it
set_false_path -through [get_pins u_s/a] -to [get_pins r_side/D]
