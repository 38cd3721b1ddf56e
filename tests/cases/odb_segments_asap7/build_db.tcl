# Test database of a case netlist with its module hierarchy

# Read the kit and the netlist
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_verilog $::env(MP_NETLIST)
link_design -hier $::env(MP_TOP)
set block [ord::get_db_block]

# Put a buffer in front of a module output under a name without the module's path, as
# clock-tree synthesis places its buffers. The driver it replaces moves to a net of its own
# with no module net.
if {$::env(MP_ADDED) ne ""} {
  lassign [split $::env(MP_ADDED) :] module_instance driver
  set output [[$block findInst $module_instance/$driver] findITerm Y]
  set net [$output getNet]
  set module_net [$output getModNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] \
                clkbuf_added]
  [[$block findModInst $module_instance] getMaster] addInst $buffer
  set feed [odb::dbNet_create $block clkbuf_added_feed]
  $output disconnect
  $output connect $feed
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  [$buffer findITerm Y] connect $module_net
  puts "build_db: clkbuf_added placed in [[$buffer getModule] getName]\
        on [[[$buffer findITerm Y] getModNet] getHierarchicalName]"
}
puts "build_db: hierarchy [[ord::get_db] hasHierarchy]"
write_db $::env(MP_DB)
