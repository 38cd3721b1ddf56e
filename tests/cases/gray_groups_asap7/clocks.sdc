# Source and destination clocks, ps
create_clock -name clk_src -period 1000 [get_ports clk_src]
create_clock -name clk_dst -period 1500 [get_ports clk_dst]

# Outputs on the destination clock
set_output_delay -clock clk_dst -max 450 [all_outputs]
set_output_delay -clock clk_dst -min 0 [all_outputs]
