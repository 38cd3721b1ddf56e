# False path through the first pair output to its own register
set_false_path -through [get_pins u_p/o1] -to [get_pins r_one/D]
