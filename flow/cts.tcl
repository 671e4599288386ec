# Clock tree, macro clock pins, setup and hold repair
set flow_dir [file dirname [info script]]
set design_db $::env(BUILD)/3_place.odb
source $flow_dir/setup.tcl
source $flow_dir/settings/place.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/scan.tcl
source $flow_dir/scan.tcl
source $flow_dir/report.tcl
source $flow_dir/clock.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# The platform's clock wire estimate is several times the resistance of the
# layer that the tree is routed on.
set_wire_rc -clock -layer $clock_wire_layer


proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Macro clock gates off the tree
# Each macro clock pin has a gate of its own. The tree builder would put the
# gates and macros on a tree of their own, far from the registers' arrival, so
# the gates' clock pins stay off it until the register tree stands. A gate
# drives 25 fF of macro pin, so it is given a stronger cell.
set macro_insts {}
set macro_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  set gates {}
  foreach pin $macro_clock_pins {
    set driver [net_driver [[$inst findITerm $pin] getNet]]
    if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "cts: [$inst getName]/$pin is not driven by a clock gate"
    }
    set gate [$driver getInst]
    set clock_iterm [$gate findITerm CLK]
    if {[[$clock_iterm getNet] getName] ne "clk"} {
      error "cts: clock gate [$gate getName] is not on clk"
    }
    $clock_iterm disconnect
    $gate swapMaster [$db findMaster $macro_clock_gate_master]
    lappend gates $pin $gate
  }
  dict set macro_gates [$inst getName] $gates
  lappend macro_insts $inst
}
puts "cts: [llength $macro_insts] macros and their [expr {2 * [llength $macro_insts]}] clock gates taken off the clock"

# Register tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$clock_tree_tool_options

# Scan chains by leaf
# The chains are stitched by location before the tree exists, so many hops
# cross leaves and would need hold cells for the skew between them.
scan_order_by_leaf

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# Macro clock gates onto the register tree

# A tap net must lie on the ungated part of the tree, reached from the clock
# port through buffers alone.
proc ungated_clock_net {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

# Buffers of the ungated tree that drive flop clock pins
set leaves {}
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  set iterm [$block findITerm [get_full_name $pin]]
  set driver [net_driver [$iterm getNet]]
  if {$driver eq ""} {
    continue
  }
  set leaf [$driver getInst]
  if {[dict exists $leaves [$leaf getName]] || ![string match BUF* [[$leaf getMaster] getName]]} {
    continue
  }
  if {[ungated_clock_net [[$leaf findITerm A] getNet]]} {
    dict set leaves [$leaf getName] [$leaf getLocation]
  }
}
puts "cts: [dict size $leaves] ungated leaf buffers"

# Each macro gets two buffers in series on the net that feeds the tree
# buffer at a given depth on the way from the clock port to the nearest leaf:
# the first beside that buffer, the second and the two gates as near the
# macro's clock pins as rows allow.
proc new_clock_buffer {name master net location} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block "${name}_out"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

set macro_buffers {}
foreach inst $macro_insts {
  set clock_iterm [$inst findITerm [lindex $macro_clock_pins 0]]
  lassign [$clock_iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance inf
  dict for {name location} $leaves {
    lassign $location x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  set chain [list [$block findInst $best]]
  while {1} {
    set driver [net_driver [[[lindex $chain 0] findITerm A] getNet]]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set chain [linsert $chain 0 [$driver getInst]]
  }
  set parent [lindex $chain [expr {min($macro_clock_tap_depth, [llength $chain] - 1)}]]
  set tap_net [[$parent findITerm A] getNet]
  set first [new_clock_buffer "[$inst getName]_clock_trunk" [[$parent getMaster] getName] $tap_net \
    [$parent getLocation]]
  set second [new_clock_buffer "[$inst getName]_clock_leaf" $macro_clock_first_size \
    [[$first findITerm Y] getNet] [list [expr {$pin_x - round(2.0 * $dbu)}] $pin_y]]
  dict for {pin gate} [dict get $macro_gates [$inst getName]] {
    [$gate findITerm CLK] connect [[$second findITerm Y] getNet]
    lassign [[$inst findITerm $pin] getAvgXY] found gate_x gate_y
    $gate setLocation [expr {$gate_x - round(2.0 * $dbu)}] $gate_y
    $gate setPlacementStatus PLACED
  }
  dict set macro_buffers [$inst getName] [list [$first getName] [$second getName]]
  puts [format "cts: %s taps %s, %.1f um away" [$inst getName] [$tap_net getName] [expr {$best_distance / double($dbu)}]]
}

# The buffers are legalized before they are sized, or they would move far
# from the pins afterwards.
detailed_placement

balance_macro_clocks cts $macro_buffers $macro_clock_sizes [lindex $macro_clock_pins 0] $macro_balance_limit \
  {estimate_parasitics -placement}
detailed_placement

# Repair must keep the balanced buffers as they are.
dict for {macro names} $macro_buffers {
  set_dont_touch [get_cells $names]
  set_dont_touch [get_cells [lmap gate [dict values [dict get $macro_gates $macro]] { $gate getName }]]
}

# Budgets again, now that the macros hang on the tree
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
report_clock_arrivals cts_tree $macro_masters $macro_clock_pins
report_stage_timing cts_tree

# Setup and hold repair
repair_design
repair_timing -setup -setup_margin $setup_margin
set before_hold [instance_names]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
set hold_cells_added [new_instances $before_hold]
detailed_placement
check_placement -verbose

# Supplies of the new cells
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Figures
estimate_parasitics -placement
set cell_area [report_cells cts]
set hold_area [instances_area $hold_cells_added]
puts [format "cts: %d hold cells, %.1f um2, %.2f%% of cell area" [llength $hold_cells_added] $hold_area \
  [expr {100.0 * $hold_area / $cell_area}]]
report_clock_skew -clock clk
report_clock_arrivals cts $macro_masters $macro_clock_pins
report_stage_timing cts

write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
