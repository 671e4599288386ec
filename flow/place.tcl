# Port buffers, repair, detailed placement and setup repair
set flow_dir [file dirname [info script]]
set design_db $::env(BUILD)/3_1_global_place.odb
source $flow_dir/setup.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/place.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Tie cells
# The macros' write masks are tied high, over a thousand pins on one tie
# cell, so every constant load gets a tie of its own beside it.
repair_tie_fanout

# Spare cells
# They come after the tie repair, which would give every spare input a tie
# of its own.
source $flow_dir/spares.tcl
place_spare_clusters

# Electrical repair
# Later repairs may otherwise take a port buffer out and hang logic on the
# port itself, so the nets between ports and their buffers are frozen.
estimate_parasitics -placement
buffer_ports
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] eq "SIGNAL" && [$bterm getName] ni $clock_ports} {
    $net setDoNotTouch 1
  }
}
repair_design

# Legalization
detailed_placement
check_placement -verbose

# Setup repair at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement -verbose

# Supplies of the new cells
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Constraints
if {![check_setup -unconstrained_endpoints -verbose]} {
  error "place: unconstrained endpoints"
}

# Cell count and threshold mix
# Taps, fill and decap are left out of the count.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set flavours [dict create L 0 SL 0 R 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
puts [format "place: %d standard cells, %.1f um2" $cells $cell_area]
dict for {flavour count} $flavours {
  puts [format "place: %-2s %6d cells, %5.2f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
report_design_area

# Timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $build_dir/reports/place_setup.rpt
report_checks -path_delay max -format end -group_path_count 50 > $build_dir/reports/place_setup_ends.rpt

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog -remove_cells $tap_master $build_dir/3_place.v
