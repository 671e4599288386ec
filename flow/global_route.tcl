# Global route and timing repair on its estimates
set flow_dir [file dirname [info script]]
set design_db $::env(BUILD)/4_cts.odb
source $flow_dir/setup.tcl
source $flow_dir/settings/place.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/report.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Global route
# The route fails on any overflow, and the congestion report is left for a look.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose
puts "grt: no overflow"

estimate_parasitics -global_routing
report_stage_timing grt_first

# Repair on the routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
set before_hold [instance_names]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
set hold_cells_added [new_instances $before_hold]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_incremental.rpt
puts "grt: no overflow after repair"

global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Figures
estimate_parasitics -global_routing
set cell_area [report_cells grt]
puts [format "grt: %d hold cells added, %.1f um2" [llength $hold_cells_added] [instances_area $hold_cells_added]]
report_clock_arrivals grt $macro_masters $macro_clock_pins
report_stage_timing grt

write_db $build_dir/5_1_grt.odb
write_guides $build_dir/5_1_grt.guide
