# Functional ECO in metal on the base's final layout
# Spare cells take the new logic and only the nets whose pins changed are
# routed again. No cell is added, removed, moved or resized.
set flow_dir [file dirname [info script]]
set design_db $::env(BUILD)/6_final.odb
source $flow_dir/setup.tcl
source $flow_dir/settings/place.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/settings/functional_eco.tcl
source $flow_dir/report.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance_um {a b} {
  global dbu
  expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($dbu)}
}

# Cells as they stand
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# A spare is free while every input is on its cluster's tie net and no output
# is connected.
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net eq "NULL" || ![string match *_low [$net getName]]} {
      return 0
    }
  }
  return 1
}

proc term_net {name} {
  global eco_terms block
  if {[dict exists $eco_terms $name]} {
    set net [$block findNet [dict get $eco_terms $name]]
    if {$net eq "NULL"} {
      error "functional_eco: no net [dict get $eco_terms $name] for $name"
    }
    return $net
  }
  if {![string match eco_* $name]} {
    error "functional_eco: $name is neither a term nor a new net"
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Edits
global_route -start_incremental

set touched {}
set used {}
proc move_pin {iterm net} {
  global touched
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] $net
}

foreach {name group pins} $eco_gates {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![regexp "^${spare_prefix}_\\d+_" $name]} {
    error "functional_eco: $name is not a spare"
  }
  if {![spare_is_free $inst]} {
    error "functional_eco: spare $name is not free"
  }
  $inst setDoNotTouch 0
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "functional_eco: $name has no pin $pin"
    }
    move_pin $iterm [term_net $net_name]
  }
  $inst setDoNotTouch 1
  lappend used $inst $group
}

foreach {sink pin name} $eco_sinks {
  set inst [$block findInst $sink]
  if {$inst eq "NULL"} {
    error "functional_eco: no cell $sink"
  }
  move_pin [$inst findITerm $pin] [term_net $name]
}

# Tie nets stay untouchable for the free spares.
dict for {name net} $touched {
  if {[string match ${spare_prefix}_*_low $name]} {
    $net setDoNotTouch 1
  }
}

# Each spare and its distance to the cells it joins: the farthest of the
# nearest other cell on each of its nets
foreach {inst group} $used {
  set here [center $inst]
  set farthest 0.0
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [string match *_low [$net getName]]} {
      continue
    }
    set nearest {}
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      set d [distance_um $here [center [$other getInst]]]
      if {$nearest eq "" || $d < $nearest} {
        set nearest $d
      }
    }
    if {$nearest ne "" && $nearest > $farthest} {
      set farthest $nearest
    }
    lappend connections "[[$iterm getMTerm] getName]=[$net getName]"
  }
  puts [format "functional_eco: spare %s %s (%s) at (%.2f, %.2f), %.1f um to the cells it joins: %s" [$inst getName] \
    [[$inst getMaster] getName] $group [expr {[lindex $here 0] / double($dbu)}] [expr {[lindex $here 1] / double($dbu)}] \
    $farthest [join $connections " "]]
}

# Routing of the touched nets
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "functional_eco: [dict size $touched] nets routed again: [join [lsort [dict keys $touched]] { }]"
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/functional_eco_drc.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer -droute_end_iter $route_end_iteration -verbose 1
report_router_violations functional_eco

# Every cell where it was
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
    puts "functional_eco: cell $name changed"
    incr changed
  }
}
if {$changed || [dict size $cells_before] != [llength [$block getInsts]]} {
  error "functional_eco: $changed cells changed, [llength [$block getInsts]] cells against [dict size $cells_before]"
}

write_db $build_dir/7_functional_eco.odb
write_def $build_dir/patched.def
write_verilog -remove_cells [concat $tap_master $filler_cells] $build_dir/patched.v

# Parasitics and timing
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/patched.spef
read_spef $build_dir/patched.spef
report_cells functional_eco
report_clock_skew -clock clk
report_clock_arrivals functional_eco $macro_master $macro_clock_pins
report_stage_timing functional_eco
