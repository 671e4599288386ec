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
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Cells as they stand, to find what an edit changes
proc cell_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

# Only new and resized cells move in legalization, and the wires of every net
# at a changed or moved cell are routed again. The caller starts the
# incremental global route before its edits.
proc route_changes {label report cells_before} {
  global build_dir route_bottom_layer route_top_layer route_end_iteration
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  puts "$label: [llength $changed] cells new or resized"
  if {![llength $changed]} {
    global_route -end_incremental
    return 0
  }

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
  puts "$label: [dict size $nets] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/${report}_drc.rpt -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer -droute_end_iter $route_end_iteration -verbose 1
  global_connect
  return [llength $changed]
}

proc extract_wires {name} {
  global build_dir platform_dir eco_spef_by_corner
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  if {$eco_spef_by_corner} {
    foreach corner {slow fast} {
      read_spef -corner $corner $build_dir/$name.spef
    }
  } else {
    read_spef $build_dir/$name.spef
  }
}

set block [ord::get_db_block]
extract_wires 5_2_route
report_stage_timing eco_before

# Macro clock buffers
# They are sized again on the extracted wires, which run faster than the
# placement's estimate of them. A resized buffer is legalized and its nets
# routed anew, which moves its macro by up to 2.5 ps, so the sizing repeats
# on the new wires until no size changes.
set macro_buffers [macro_clock_buffers $macro_masters]
set macro_buffer_cells [get_cells [concat {*}[dict values $macro_buffers]]]
unset_dont_touch $macro_buffer_cells
for {set round 1} {$round <= $macro_balance_rounds} {incr round} {
  set cells_before [cell_snapshot]
  balance_macro_clock_pairs "eco: balance $round" $macro_buffers $macro_clock_sizes $macro_clock_pins \
    $macro_balance_limit $macro_masters $macro_balance_gain
  global_route -start_incremental
  if {![route_changes "eco: balance $round" eco_balance_$round $cells_before]} {
    break
  }
  extract_wires 5_3_eco_balance_$round
}
set_dont_touch $macro_buffer_cells

# Repair on extracted wires
# Repair runs only where an end misses its margin, since hold repair pads
# ends that already meet it.
set cells_before [cell_snapshot]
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
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $eco_hold_margin
  set_dont_use $hold_cells
}
route_changes eco eco $cells_before

report_router_violations eco

write_db $build_dir/5_3_eco.odb
extract_wires 5_3_eco
report_clock_arrivals eco $macro_masters $macro_clock_pins
report_stage_timing eco
