# False path through the stage input to the register behind it
set_false_path -through [get_pins u_s/a] -to [get_pins u_s/r_in/D]
