# Timer view of a linked netlist

foreach path $::env(MP_LIBS) { read_liberty $path }
foreach path $::env(MP_NETLIST) { read_verilog $path }
link_design $::env(MP_TOP)

set out [open $::env(MP_OUT) w]

# List instances, leaf pins and ports, with the internal state pins sta gives each flop
foreach inst [get_cells -hierarchical *] {
  set kind [expr {[get_property $inst is_hierarchical] ? "hier" : "inst"}]
  puts $out "$kind\t[get_full_name $inst]\t[get_property $inst ref_name]"
}
foreach pin [get_pins -hierarchical *] {
  set direction [get_property $pin direction]
  if {[get_property $pin is_hierarchical]} {
    continue
  }
  puts $out "pin\t[get_full_name $pin]\t$direction"
}
foreach port [get_ports *] {
  puts $out "port\t[get_full_name $port]\t[get_property $port direction]"
}

# List the flat drivers, loads and hierarchical pins of every net at every level
foreach net [get_nets -hierarchical *] {
  set name [get_full_name $net]
  sta::redirect_string_begin
  report_net $name
  set report [sta::redirect_string_end]
  set role ""
  foreach line [split $report "\n"] {
    switch -- $line {
      "Driver pins" { set role driver; continue }
      "Load pins" { set role load; continue }
      "Hierarchical pins" { set role hier; continue }
    }
    if {$role ne "" && [regexp {^ (\S+) } $line -> pin]} {
      puts $out "net\t$name\t$role\t$pin"
    }
  }
}
close $out
puts "sta_netlist_dump: done"
