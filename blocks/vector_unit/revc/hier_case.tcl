# Hierarchical netlist writer after CTS

# Write the case: one module with a clock gate whose output clocks an SRAM and a few
# registers, as in each lane of revision C
set out $::env(CASE_OUT)
set registers 4
file mkdir $out
set netlist [open $out/case.v w]
puts $netlist "module lane (clk, en, d, q);
  input clk;
  input en;
  input \[[expr {$registers - 1}]:0\] d;
  output \[[expr {$registers - 1}]:0\] q;
  wire clk_gated;
  ICGx1_ASAP7_75t_R u_icg (.CLK(clk), .ENA(en), .SE(1'b0), .GCLK(clk_gated));
  fakeram7_256x32 u_ram (.clk(clk_gated), .ce_in(en), .we_in(1'b0), .addr_in(8'b0),
    .wd_in(32'b0), .w_mask_in(32'b0));"
for {set bit 0} {$bit < $registers} {incr bit} {
  puts $netlist "  DFFHQNx1_ASAP7_75t_R r_$bit (.CLK(clk_gated), .D(d\[$bit\]), .QN(q\[$bit\]));"
}
puts $netlist "endmodule
module top (clk, en, d, q);
  input clk;
  input en;
  input \[[expr {$registers - 1}]:0\] d;
  output \[[expr {$registers - 1}]:0\] q;
  lane u_lane (.clk(clk), .en(en), .d(d), .q(q));
endmodule"
close $netlist
set sdc [open $out/case.sdc w]
puts $sdc "create_clock -name clk -period 1000 \[get_ports clk\]"
close $sdc
puts "hier_case: wrote $out/case.v with $registers registers behind the clock gate"

# Read the kit and link with the hierarchy kept
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x32.lef
foreach library $::env(CASE_LIBERTY) {
  read_liberty $library
}
read_verilog $out/case.v
link_design -hier top
read_sdc $out/case.sdc

# Place the SRAM, then the cells around it
initialize_floorplan -die_area {0 0 120 120} -core_area {2 2 118 118} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
set ram [[ord::get_db_block] findInst u_lane/u_ram]
$ram setLocation 27000 27000
$ram setPlacementStatus FIRM
global_placement -density 0.5
detailed_placement
puts "hier_case: placed"

# Build the clock tree as the flow's CTS step does
source $platform/setRC.tcl
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets

# Count what OpenROAD itself finds unclocked in the database
sta::redirect_string_begin
check_setup -verbose
set report [sta::redirect_string_end]
set unclocked 0
regexp {There (?:are|is) (\d+) unclocked} $report -> unclocked
puts "hier_case: the database has $unclocked unclocked register pins"

write_db $out/case.odb
write_verilog $out/hier.v
puts "hier_case: wrote $out/case.odb and the hierarchical netlist $out/hier.v"
