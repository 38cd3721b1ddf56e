create_clock -name c1 -period 1000 [get_ports clk]
set x 1
foreach p {a b} {
  set_false_path -to [get_pins nosuch_$p/D]
}
if {$x} {
  set_case_analysis 0 \
    [get_ports rst]
}
proc cut_from {port} {
  set_false_path -from [get_ports $port]
}
cut_from {din[0]}
source tests/cases/sdc_eval/inner/sub.sdc
set text "set_false_path -to [list [get_ports {dout[0]}]]"
eval $text
set_input_delay 5 -clock c1 [get_ports {din[1]}]
