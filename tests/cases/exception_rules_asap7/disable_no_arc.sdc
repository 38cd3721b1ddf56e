# Flip-flop has no arc from D to QN
set_disable_timing -from D -to QN [get_cells r_spare]
