# False path through the stage output to the port
set_false_path -through [get_pins u_s/o] -to [get_ports y]
