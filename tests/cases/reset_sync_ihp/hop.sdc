# Hop between the reset synchronizer stages taken out of timing
set_false_path -from [get_pins rst_meta/CLK] -to [get_pins rst_out/D]
