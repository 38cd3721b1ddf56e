# Test database of a case netlist

# Read the kit and the netlist
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_verilog $::env(MP_NETLIST)

# Link with or without the module hierarchy
if {$::env(MP_HIER)} {
  link_design -hier $::env(MP_TOP)
} else {
  link_design $::env(MP_TOP)
}

# Put a buffer in a module under a name without the module's path, as clock-tree
# synthesis names the buffers that it places inside a module
if {$::env(MP_ADDED) ne ""} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $master clkbuf_added]
  [[$block findModInst $::env(MP_ADDED)] getMaster] addInst $buffer
  [$buffer findITerm A] connect [$block findNet clk]
  puts "build_db: clkbuf_added placed in [[$buffer getModule] getName]"
}
puts "build_db: hierarchy [[ord::get_db] hasHierarchy]"
write_db $::env(MP_DB)
