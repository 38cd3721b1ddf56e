# Flag and third stage sampled over two destination cycles
set_multicycle_path -setup 2 -from [get_pins hf_s2/CLK] -to [get_pins hf_up/D]
set_multicycle_path -hold 1 -from [get_pins hf_s2/CLK] -to [get_pins hf_up/D]
set_multicycle_path -setup 2 -from [get_pins rs_s2/CLK] -to [get_pins rs_s3/D]
set_multicycle_path -hold 1 -from [get_pins rs_s2/CLK] -to [get_pins rs_s3/D]
