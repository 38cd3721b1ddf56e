# Netlist names and connections as OpenSTA sees them

foreach file $::env(MAYPOLE_LIBERTY) { read_liberty $file }
read_verilog $::env(MAYPOLE_NETLIST)
link_design $::env(MAYPOLE_TOP)
set out [open $::env(MAYPOLE_OUT) w]

# Write leaf cells and their pins
foreach cell [get_cells -hierarchical *] {
  set ref [get_property $cell ref_name]
  if {[llength [get_lib_cells -quiet */$ref]] == 0} { continue }
  puts $out "cell\t[get_full_name $cell]\t$ref"
  foreach pin [get_pins -quiet -of_objects $cell] {
    set net [get_nets -quiet -of_objects $pin]
    set net_name [expr {($net ne "" && $net ne "NULL") ? [get_full_name $net] : "-"}]
    puts $out "pin\t[get_full_name $pin]\t$net_name\t[get_property $pin direction]"
  }
}

# Write nets with their ports and connected pins
foreach net [get_nets -hierarchical *] {
  puts $out "net\t[get_full_name $net]"
  foreach port [get_ports -quiet -of_objects $net] {
    puts $out "port\t[get_full_name $port]\t[get_full_name $net]\t[get_property $port direction]"
  }
  set connected [lmap pin [sta::net_connected_pins_sorted $net] {get_full_name $pin}]
  if {[llength $connected]} { puts $out "connected\t[join $connected \t]" }
}
close $out
