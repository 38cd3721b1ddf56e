# Commands inside loops, branches and a sourced file
create_clock -name clk -period 1000 [get_ports clk]

foreach lane {0 1} {
  set_false_path -to [get_pins "u_x.sync_q\\\[$lane\\\]\$_DFF_P_/D"]
}

if {[llength [get_ports en*]] == 2} {
  set_case_analysis 0 [get_ports {en[0]}]
} else {
  set_case_analysis 1 [get_ports {en[0]}]
}

source [file join [file dirname [info script]] sourced.sdc]

set_max_delay 500 -from [get_ports {din[1]}] -to [get_pins {u_x.sync_q[1]$_DFF_P_/D}]
set_load 2 [get_ports {dout[0]}]
