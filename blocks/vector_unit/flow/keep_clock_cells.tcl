# Keep the clock cells

# Check that every clock cell is still there with its own master
set expected {u_clkdiv DFFASRHQNx1_ASAP7_75t_R u_clkdiv_buf BUFx2_ASAP7_75t_R
              u_clkmux AO22x1_ASAP7_75t_R u_clkmux_sel_n INVx1_ASAP7_75t_R}
set block [ord::get_db_block]
dict for {name master} $expected {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "keep_clock_cells: $name is missing or no longer $master"
  }
}
set gates 0
foreach inst [$block getInsts] {
  if {[string match {gen_lane*.u_icg} [$inst getName]]
      && [[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    incr gates
  }
}
puts "keep_clock_cells: [dict size $expected] clock cells and $gates lane clock gates found"

# Protect the divider's buffer, which global placement would otherwise remove.
# Set after the power grid is connected, because global_connect skips
# dont_touch cells, and on no other clock cell, because the tree builder
# cannot reconnect the pins of a dont_touch cell.
[$block findInst u_clkdiv_buf] setDoNotTouch 1
puts "keep_clock_cells: u_clkdiv_buf set dont_touch"
