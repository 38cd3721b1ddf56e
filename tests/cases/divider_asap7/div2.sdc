# Both dividers by 2
# The source is the clock port because sta 3.1.0 hangs when -source names a
# register clock pin.
create_generated_clock -name div_asr -source [get_ports clk] -divide_by 2 [get_pins u_div_asr/QN]
create_generated_clock -name div_plain -source [get_ports clk] -divide_by 2 [get_pins u_div_plain/QN]
