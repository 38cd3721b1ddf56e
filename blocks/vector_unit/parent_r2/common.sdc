# Vector unit wrapper clocks, interfaces and crossings, revision 2

set core_period    1800
set rbus_2x_period 1000

# Core clock
create_clock -name clk_core -period $core_period [get_ports clk_core]

# Block's core clock divided by two, defined after its divider's buffer
create_generated_clock -name clk_div -source [get_pins u_vu/u_clkdiv/CLK] -master_clock clk_core \
    -divide_by 2 [get_pins u_vu/u_clkdiv_buf/Y]

# Bus clock at twice the block's rate
create_clock -name clk_rbus_2x -period $rbus_2x_period [get_ports clk_rbus_2x]

# Bus clock divided by two for the block
create_generated_clock -name clk_rbus -source [get_pins u_rbus_div/CLK] -master_clock clk_rbus_2x \
    -divide_by 2 [get_pins u_rbus_div_buf/Y]
set rbus_period [expr {2 * $rbus_2x_period}]

# Core stream inputs
set core_inputs [get_ports {vin_valid vin_data[*] vout_ready lp_mode rst_core_n}]
set_input_delay -clock clk_core -max [expr {0.3 * $core_period}] $core_inputs
set_input_delay -clock clk_core -min 0 $core_inputs

# Core stream outputs
set core_outputs [get_ports {vin_ready vout_valid vout_data[*]}]
set_output_delay -clock clk_core -max [expr {0.3 * $core_period}] $core_outputs
set_output_delay -clock clk_core -min 0 $core_outputs

# Register bus inputs, launched on the divided clock
set rbus_inputs [get_ports {rbus_valid rbus_write rbus_addr[*] rbus_wdata[*] rst_rbus_n}]
set_input_delay -clock clk_rbus -max [expr {0.3 * $rbus_period}] $rbus_inputs
set_input_delay -clock clk_rbus -min 0 $rbus_inputs

# Register bus outputs, captured on the divided clock
set rbus_outputs [get_ports {rbus_ready rbus_rvalid rbus_rdata[*]}]
set_output_delay -clock clk_rbus -max [expr {0.3 * $rbus_period}] $rbus_outputs
set_output_delay -clock clk_rbus -min 0 $rbus_outputs

# Block's reset synchronizers tolerate a release that misses recovery, so their asynchronous
# inputs are not timed
set reset_sync_pins [get_pins {u_vu/u_core_rst.*/RESETN u_vu/u_rbus_rst.*/RESETN
                               u_vu/u_core_xrst.*/RESETN u_vu/u_rbus_xrst.*/RESETN}]
set_false_path -to $reset_sync_pins

# Block crossings between clk_rbus and clk_core, bounded as in the block's own constraints
set crossing_max [expr {min($core_period, $rbus_period)}]

# Command FIFO write pointer into the core
set wptr_gray [get_cells u_vu/u_cmd_fifo.wgray_q*]
set wptr_sync [get_cells u_vu/u_cmd_fifo.u_wptr_sync.sync_q*]
set_max_delay $crossing_max -ignore_clock_latency -from $wptr_gray -to $wptr_sync
set_false_path -hold -from $wptr_gray -to $wptr_sync

# Command FIFO read pointer into the register bus
set rptr_gray [get_cells u_vu/u_cmd_fifo.rgray_q*]
set rptr_sync [get_cells u_vu/u_cmd_fifo.u_rptr_sync.sync_q*]
set_max_delay $crossing_max -ignore_clock_latency -from $rptr_gray -to $rptr_sync
set_false_path -hold -from $rptr_gray -to $rptr_sync

# Command FIFO storage, read in the core once the synchronized write pointer shows the entry
set fifo_storage [get_cells u_vu/u_cmd_fifo.mem_q*]
set_max_delay $crossing_max -ignore_clock_latency -from $fifo_storage -to [get_clocks clk_core]
set_false_path -hold -from $fifo_storage -to [get_clocks clk_core]

# Halt and ready flags into the core, ready flag into the register bus
set_max_delay $crossing_max -ignore_clock_latency -from [get_cells {u_vu/u_rbus.halt* u_vu/rbus_up_q*}] \
    -to [get_cells u_vu/u_rbus_sync.sync_q*]
set_false_path -hold -from [get_cells {u_vu/u_rbus.halt* u_vu/rbus_up_q*}] \
    -to [get_cells u_vu/u_rbus_sync.sync_q*]
set_max_delay $crossing_max -ignore_clock_latency -from [get_cells u_vu/core_up_q*] \
    -to [get_cells u_vu/u_core_sync.sync_q*]
set_false_path -hold -from [get_cells u_vu/core_up_q*] -to [get_cells u_vu/u_core_sync.sync_q*]

# Status handshake: request, acknowledge, and the word held from request to acknowledge
set_max_delay $crossing_max -ignore_clock_latency -from [get_cells u_vu/u_status_hs.req_q*] \
    -to [get_cells u_vu/u_status_hs.u_req_sync.sync_q*]
set_false_path -hold -from [get_cells u_vu/u_status_hs.req_q*] \
    -to [get_cells u_vu/u_status_hs.u_req_sync.sync_q*]
set_max_delay $crossing_max -ignore_clock_latency -from [get_cells u_vu/u_status_hs.ack_q*] \
    -to [get_cells u_vu/u_status_hs.u_ack_sync.sync_q*]
set_false_path -hold -from [get_cells u_vu/u_status_hs.ack_q*] \
    -to [get_cells u_vu/u_status_hs.u_ack_sync.sync_q*]
set_max_delay $crossing_max -ignore_clock_latency -from [get_cells u_vu/u_status_hs.hold_q*] \
    -to [get_cells u_vu/u_status_hs.dst_data*]
set_false_path -hold -from [get_cells u_vu/u_status_hs.hold_q*] -to [get_cells u_vu/u_status_hs.dst_data*]

# Block's configuration registers, with the block's multiplier
set config_cycles 2
set lane_enable [get_cells u_vu/u_core.lane_en*]
set lane_capture [get_cells u_vu/u_core.gen_capture*.lres_q*]
set_multicycle_path $config_cycles -setup -from $lane_enable -to $lane_capture
set_multicycle_path [expr {$config_cycles - 1}] -hold -from $lane_enable -to $lane_capture
set result_shift [get_cells u_vu/u_core.shift_q*]
set result_queue [get_cells u_vu/u_core.out_mem_q*]
set_multicycle_path $config_cycles -setup -from $result_shift -to $result_queue
set_multicycle_path [expr {$config_cycles - 1}] -hold -from $result_shift -to $result_queue
