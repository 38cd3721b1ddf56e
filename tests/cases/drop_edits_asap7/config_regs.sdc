# Configuration registers change only while the block is idle
set_false_path -from [get_cells cfg_q_*]
