# Test database of through_hier.v, and OpenROAD's paths through its module pins

# Read the kit and the netlist
set refs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
read_lef $refs/lef/sg13g2_tech.lef
read_lef $refs/lef/sg13g2_stdcell.lef
read_liberty $refs/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $::env(THRU_NETLIST)
link_design -hier through_hier
puts "build_db: hierarchy [[ord::get_db] hasHierarchy]"
write_db $::env(THRU_DB)

# Time each probe on the linked database
read_sdc $::env(THRU_PORT_SDC)
foreach {name arguments} $::env(THRU_PROBES) {
  sta::redirect_string_begin
  report_checks {*}[subst $arguments] -format end
  set report [sta::redirect_string_end]
  set found path
  if {[string match "*No paths found*" $report]} { set found none }
  puts "probe\t$name\t$found"
}
