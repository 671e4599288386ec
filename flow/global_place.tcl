# Scan flops, global placement, scan chains and the scan enable tree
set flow_dir [file dirname [info script]]
set design_db $::env(BUILD)/2_floorplan.odb
source $flow_dir/setup.tcl
source $flow_dir/settings/place.tcl
source $flow_dir/settings/scan.tcl
source $flow_dir/scan.tcl

scan_replace_flops

# Global placement
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -density $place_density

# Scan chains
scan_stitch_chains
scan_enable_tree

write_db $build_dir/3_1_global_place.odb
write_def $build_dir/3_1_global_place.def
write_verilog -remove_cells $tap_master $build_dir/3_1_global_place.v
