# Timing ECO on the routed layout
set flow_dir [file dirname [info script]]
set design_db $::env(BUILD)/5_2_route.odb
source $flow_dir/setup.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/settings/eco.tcl
source $flow_dir/report.tcl
source $flow_dir/clock.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_dont_use $hold_cells
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_2_route.spef
read_spef $build_dir/5_2_route.spef
report_stage_timing eco_before

# Cells as they stand, to find what the repair changes
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Macro clock buffers
# They are sized again on the extracted wires, which run faster than the
# placement's estimate of them.
set macro_buffers [macro_clock_buffers $macro_master]
set macro_buffer_cells [get_cells [concat {*}[dict values $macro_buffers]]]
unset_dont_touch $macro_buffer_cells
balance_macro_clock_pairs eco $macro_buffers $macro_clock_sizes [lindex $macro_clock_pins 0] $macro_balance_limit
set_dont_touch $macro_buffer_cells

# Repair on extracted wires
# Repair runs only where an end misses its margin, since hold repair pads
# ends that already meet it.
global_route -start_incremental

# Slew and load on extracted wires
# A weak hold cell from global route can drive several loads over wires
# longer than their estimate, so slew and capacitance keep a margin to the
# library limits here. The functional case analysis holds scan_en and
# test_mode constant, which hides their trees from the repair, so it is lifted
# for this step.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]

if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $eco_hold_margin} {
  repair_timing -hold -hold_margin $eco_hold_margin
}

# Only new and resized cells move in legalization.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] cells new or resized"

if {[llength $changed]} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Wires of every net at a changed or moved cell are routed again.
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $nets] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/eco_drc.rpt -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer -droute_end_iter $route_end_iteration -verbose 1
  global_connect
} else {
  global_route -end_incremental
}

report_router_violations eco

write_db $build_dir/5_3_eco.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_3_eco.spef
read_spef $build_dir/5_3_eco.spef
report_clock_arrivals eco $macro_master $macro_clock_pins
report_stage_timing eco
