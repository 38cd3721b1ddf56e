# Clocks propagated after clock-tree synthesis
set_propagated_clock [all_clocks]
