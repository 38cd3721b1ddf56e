# Undriven clock tree inputs in a netlist

# Read the netlist named by CHECK_NETLIST with its constraints
foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
read_sdc $::env(CHECK_SDC)
puts "hier_case_check: linked $::env(CHECK_NETLIST)"

# Count the register clock pins that the timer finds without a clock
sta::redirect_string_begin
check_setup -verbose
set report [sta::redirect_string_end]
set unclocked 0
regexp {There (?:are|is) (\d+) unclocked} $report -> unclocked

# List every buffer whose input net has no driver anywhere in the hierarchy
set undriven 0
foreach inst [get_cells -hierarchical *] {
  if {![string match {BUF*} [get_property $inst ref_name]]} {
    continue
  }
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    set net [get_nets -of_objects $pin]
    if {[llength [sta::net_driver_pins $net]] == 0} {
      puts "hier_case_check: [get_full_name $inst] ([get_property $inst ref_name])\
            reads [get_full_name $net], which nothing drives"
      incr undriven
    }
  }
}
puts "hier_case_check: $undriven buffers read an undriven net,\
      $unclocked register clock pins are unclocked"

# Fail unless the netlist shows what CHECK_EXPECT says it should
set faulty [expr {$undriven > 0 || $unclocked > 0}]
switch $::env(CHECK_EXPECT) {
  fault {
    if {!$faulty} {
      error "hier_case_check: expected the writer's fault, and the netlist has none"
    }
  }
  clean {
    if {$faulty} {
      error "hier_case_check: expected a netlist without the fault"
    }
  }
  default {
    error "hier_case_check: CHECK_EXPECT must be fault or clean"
  }
}
puts "hier_case_check: as expected ($::env(CHECK_EXPECT))"
