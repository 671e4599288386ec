# Stage reports: cells, threshold mix, timing and clock arrivals

# Cell count, area and threshold mix, without taps, fill and decap
proc report_cells {stage} {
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
    if {[string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
  }
  puts [format "%s: %d standard cells, %.1f um2" $stage $cells $cell_area]
  dict for {flavour count} $flavours {
    puts [format "%s: %-2s %6d cells, %5.2f%%" $stage $flavour $count [expr {100.0 * $count / $cells}]]
  }
  return $cell_area
}

# Area of the given instances
proc instances_area {names} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach name $names {
    set master [[$block findInst $name] getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  return $area
}

proc instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Instances made since the names were taken
proc new_instances {names} {
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $names [$inst getName]]} {
      lappend added [$inst getName]
    }
  }
  return $added
}

# Setup at the slow corner and hold at the fast corner
proc report_stage_timing {stage} {
  global build_dir
  foreach {kind side} {setup max hold min} {
    puts [format "%s: %s WNS %.1f ps, TNS %.1f ps" $stage $kind \
      [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
    foreach group {clk pclk} {
      set ends [find_timing_paths -path_delay $side -path_group $group -group_path_count 1]
      if {[llength $ends]} {
        puts [format "%s: %s WNS %.1f ps in group %s" $stage $kind [get_property [lindex $ends 0] slack] $group]
      }
    }
  }
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
    > $build_dir/reports/${stage}_setup.rpt
  report_checks -path_delay max -format end -group_path_count 50 > $build_dir/reports/${stage}_setup_ends.rpt
  report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} \
    > $build_dir/reports/${stage}_hold.rpt
  report_checks -path_delay min -format end -group_path_count 50 > $build_dir/reports/${stage}_hold_ends.rpt
}

# Mean of the early and late arrival of a rising clock edge at a pin
proc clock_pin_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clk arrival at [get_full_name $pin] at $corner"
  }
  expr {($early + $late) / 2.0}
}

# Insertion and spread of the clk tree at the flops and at every macro
# clock pin, for each corner
proc report_clock_arrivals {stage macro_masters pins} {
  global build_dir
  set out [open $build_dir/reports/${stage}_clock.rpt w]
  foreach corner {slow fast} {
    set flop_arrivals {}
    foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
      if {[get_property [$pin instance] is_macro]} {
        continue
      }
      lappend flop_arrivals [clock_pin_arrival $pin $corner]
    }
    set mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
    set low [tcl::mathfunc::min {*}$flop_arrivals]
    set high [tcl::mathfunc::max {*}$flop_arrivals]
    set lines [list [format "%s flops: %d pins, mean %.1f ps, from %.1f to %.1f ps" $corner \
      [llength $flop_arrivals] $mean $low $high]]
    set all_low $low
    set all_high $high
    foreach inst [get_cells -hierarchical -filter [join [lmap master $macro_masters {string cat "ref_name == $master"}] " || "]] {
      foreach pin $pins {
        set arrival [clock_pin_arrival [get_pins [get_full_name $inst]/$pin] $corner]
        set all_low [expr {min($all_low, $arrival)}]
        set all_high [expr {max($all_high, $arrival)}]
        lappend lines [format "%s %s/%s: %.1f ps, %+.1f ps from the flop mean" $corner \
          [get_full_name $inst] $pin $arrival [expr {$arrival - $mean}]]
      }
    }
    set summary [format "%s: %s clk insertion at most %.1f ps, spread %.1f ps over flops and macros" \
      $stage $corner $all_high [expr {$all_high - $all_low}]]
    puts $summary
    puts $out $summary
    puts $out [join $lines \n]
  }
  close $out
}

# Violations that the detailed router left, from its markers. Global routing
# keeps markers of its own, for congestion, which are not counted.
proc report_router_violations {stage} {
  set category [[ord::get_db_block] findMarkerCategory DRC]
  set markers [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
  puts "$stage: $markers router violations"
  return $markers
}
