# Core and memory clocks, ns
create_clock -name clk_core -period 5.0 [get_ports clk_core]
create_clock -name clk_mem -period 7.5 [get_ports clk_mem]
set_clock_groups -asynchronous -group {clk_core} -group {clk_mem}

# Memory side
set_input_delay -clock clk_mem -max 2.0 [get_ports {rst_mem_n mem_valid mem_rdata[*]}]
set_input_delay -clock clk_mem -min 0 [get_ports {rst_mem_n mem_valid mem_rdata[*]}]

# Core side
set_input_delay -clock clk_core -max 1.5 [get_ports rst_core_n]
set_input_delay -clock clk_core -min 0 [get_ports rst_core_n]
set_output_delay -clock clk_core -max 1.5 [all_outputs]
set_output_delay -clock clk_core -min 0 [all_outputs]
