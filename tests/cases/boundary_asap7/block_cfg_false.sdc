# Configuration input treated as static
set_false_path -from [get_ports cfg_mode]
