# Detailed route
set flow_dir [file dirname [info script]]
set design_db $::env(BUILD)/5_1_grt.odb
source $flow_dir/setup.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/report.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

detailed_route -output_drc $build_dir/reports/route_drc.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer -droute_end_iter $route_end_iteration -verbose 1

report_router_violations route

write_db $build_dir/5_2_route.odb
write_def $build_dir/5_2_route.def
