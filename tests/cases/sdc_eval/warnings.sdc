create_clock -name c1 -period 1000 [get_ports clk]
set_input_delay 10 -clock nosuch [get_ports rst]
set_output_delay 10 -clock c1 [get_ports rst]
set_false_path -to [get_pins -hierarchical nosuch*/D]
set_multicycle_path 2 -from [get_cells nosuch_reg*] -to [get_pins {top_reg[1]/D}]
get_cells -nocase {U_*}
set_clock_groups -asynchronous -group c1 -group nosuch_clock
set_disable_timing -from A -to Y [get_pins u_buf/A]
set_units -time ns
