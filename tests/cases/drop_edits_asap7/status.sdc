# Status input changes only while the block is idle
set_false_path -to [get_pins stat_q/D]
