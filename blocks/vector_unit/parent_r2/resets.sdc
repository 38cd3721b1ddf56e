# Vector unit wrapper crossing reset bounds, revision 2

# Bound each controller's request and state into the other controller's synchronizer like the
# other crossings. Synthesis names the request and state registers after their outputs.
set core_xrst_out [get_cells {u_vu/u_core_xrst.req_n* u_vu/u_core_xrst.down$*}]
set rbus_xrst_in  [get_cells {u_vu/u_rbus_xrst.rst_meta_q* u_vu/u_rbus_xrst.down_meta_q*}]
set_max_delay $crossing_max -ignore_clock_latency -from $core_xrst_out -to $rbus_xrst_in
set_false_path -hold -from $core_xrst_out -to $rbus_xrst_in

set rbus_xrst_out [get_cells {u_vu/u_rbus_xrst.req_n* u_vu/u_rbus_xrst.down$*}]
set core_xrst_in  [get_cells {u_vu/u_core_xrst.rst_meta_q* u_vu/u_core_xrst.down_meta_q*}]
set_max_delay $crossing_max -ignore_clock_latency -from $rbus_xrst_out -to $core_xrst_in
set_false_path -hold -from $rbus_xrst_out -to $core_xrst_in
