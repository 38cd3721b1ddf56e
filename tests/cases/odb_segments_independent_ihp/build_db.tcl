# Test database with its module hierarchy

# Read the kit and the netlist
set refs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
read_lef $refs/lef/sg13g2_tech.lef
read_lef $refs/lef/sg13g2_stdcell.lef
read_liberty $refs/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $::env(SEG_NETLIST)
link_design -hier $::env(SEG_TOP)
set block [ord::get_db_block]
set edit $::env(SEG_EDIT)

# Rename the module net from the pair's first output to the mixer to a name that no pin
# carries, as a flow's repair step can
if {$edit eq "rename"} {
  set module_net [[[$block findInst u_core/u_mix] findITerm A] getModNet]
  $module_net rename mix_a
  set net [[[$block findInst u_core/u_mix] findITerm A] getNet]
  puts "build_db: module net [$module_net getHierarchicalName] on flat net [$net getName]"

  # Show the flat net of both pair clock pins
  foreach register {r_a r_b} {
    set net [[[$block findInst u_core/u_twin/$register] findITerm CLK] getNet]
    puts "build_db: u_core/u_twin/$register/CLK on flat net [$net getName]"
  }
}

# Put a clock buffer between the root buffer and everything it drove, inside the clock root
# module but under a name without the module's path, as clock-tree synthesis does. The root
# buffer moves to a feed net with a module net of its own.
if {$edit eq "buffer"} {
  set module [[$block findModInst u_clock_root] getMaster]
  set output [[$block findInst u_clock_root/u_root] findITerm X]
  set net [$output getNet]
  set module_net [$output getModNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] \
                clkbuf_0_lane_clk]
  $module addInst $buffer
  set feed [odb::dbNet_create $block clknet_0_lane_clk]
  set feed_module_net [odb::dbModNet_create $module clk_root_feed]
  $output disconnect
  $output connect $feed
  $output connect $feed_module_net
  [$buffer findITerm A] connect $feed
  [$buffer findITerm A] connect $feed_module_net
  [$buffer findITerm X] connect $net
  [$buffer findITerm X] connect $module_net
  puts "build_db: [$buffer getName] placed in [[$buffer getModule] getName],\
        driving [$module_net getHierarchicalName]"
}

# Write the database and its hierarchical netlist for sta
puts "build_db: hierarchy [[ord::get_db] hasHierarchy]"
write_db $::env(SEG_DB)
write_verilog $::env(SEG_VERILOG)
