# Test database of hier.v

# Read the kit and the netlist
set refs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
read_lef $refs/lef/sg13g2_tech.lef
read_lef $refs/lef/sg13g2_stdcell.lef
read_liberty $refs/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $::env(MP_NETLIST)

# Link with or without the module hierarchy
if {$::env(MP_HIER)} {
  link_design -hier hier_top
} else {
  link_design hier_top
}
puts "build_db: hierarchy [[ord::get_db] hasHierarchy]"
write_db $::env(MP_DB)
