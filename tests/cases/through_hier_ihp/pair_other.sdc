# False path through the first pair output to the second output's register
set_false_path -through [get_pins u_p/o1] -to [get_pins r_two/D]
