# Request crossing waived at the first synchronizer stage
set_false_path -to [get_pins sync_q*/D]
