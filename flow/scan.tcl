# Scan flop replacement, chain stitching and the scan enable tree

# Replace every plain flop by its scan twin under the same name. The twin has
# more pins, so the cell is made anew. The pins they share keep their nets,
# and SE and SI stay open until the chains are stitched.
proc scan_replace_flops {} {
  global scan_flop_map
  set block [ord::get_db_block]
  set db [ord::get_db]
  set replaced 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> flop suffix]} {
      continue
    }
    if {![dict exists $scan_flop_map $flop]} {
      error "scan: no scan twin for $master_name"
    }
    set scan_master [$db findMaster [dict get $scan_flop_map $flop]$suffix]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    incr replaced
  }
  puts "scan: $replaced flops replaced by scan flops"
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# A chain visits its flops in vertical lanes, down one lane and up the next,
# so that each step is about one flop's pitch.
proc scan_chain_order {insts lane_width} {
  set points {}
  set x_min inf
  foreach inst $insts {
    lassign [inst_center $inst] x y
    lappend points [list $inst $x $y]
    set x_min [expr {min($x_min, $x)}]
  }
  set keyed {}
  foreach point $points {
    lassign $point inst x y
    set lane [expr {int(($x - $x_min) / $lane_width)}]
    set key [expr {$lane % 2 ? $y : -$y}]
    lappend keyed [list $lane $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Stitch the scan flops of each clock into chains by location, then tie the
# chain ends to the scan ports.
proc scan_stitch_chains {} {
  global scan_clocks sync_first_stage_pattern scan_lane_width scan_out_buffer
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Scan flops by clock
  set by_clock {}
  set scan_flops 0
  foreach clock [lsort -unique $scan_clocks] {
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
      set inst [$block findInst [get_full_name $cell]]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
      }
    }
    dict set by_clock $clock $flops
    incr scan_flops [llength $flops]
  }
  set all_scan 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr all_scan
    }
  }
  if {$scan_flops != $all_scan} {
    error "scan: $scan_flops of $all_scan scan flops are on the scan clocks"
  }

  # Chains of one clock share its flops in strips from west to east
  set chains {}
  foreach clock [lsort -unique $scan_clocks] {
    set count [llength [lsearch -all -exact $scan_clocks $clock]]
    set keyed {}
    foreach inst [dict get $by_clock $clock] {
      lappend keyed [list [lindex [inst_center $inst] 0] $inst]
    }
    set sorted {}
    foreach item [lsort -real -index 0 $keyed] {
      lappend sorted [lindex $item 1]
    }
    set total [llength $sorted]
    for {set strip 0} {$strip < $count} {incr strip} {
      set first [expr {$strip * $total / $count}]
      set last [expr {($strip + 1) * $total / $count - 1}]
      dict lappend chains $clock [lrange $sorted $first $last]
    }
  }

  set lane [expr {round($scan_lane_width * $dbu)}]
  for {set chain 0} {$chain < [llength $scan_clocks]} {incr chain} {
    set clock [lindex $scan_clocks $chain]
    set index [llength [lsearch -all -exact [lrange $scan_clocks 0 $chain] $clock]]
    set flops [scan_chain_order [lindex [dict get $chains $clock] [expr {$index - 1}]] $lane]

    # The chain must not end on the first stage of a synchronizer, whose
    # output is not yet settled when it is shifted out.
    set tail [lindex $flops end]
    if {[string match $sync_first_stage_pattern [$tail getName]]} {
      set flops [lreplace $flops end-1 end $tail [lindex $flops end-1]]
      set tail [lindex $flops end]
    }

    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $port connect $net
    }
    foreach inst $flops {
      [$inst findITerm SI] connect $net
      set net [output_net $inst QN]
    }

    # The port's old driver, a tie, makes way for a buffer from the chain
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $iterm disconnect
        scan_remove_dead $driver
      }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] "scan_out_buffer_$chain"]
    lassign [inst_center $tail] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    puts "scan: chain $chain on $clock, [llength $flops] flops"
  }
}

# SI pins and scan_out ports that a net reaches through buffers and inverters
proc scan_links {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $iterm]
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# Hops across leaves and their length
proc scan_hops {flops} {
  set across 0
  set length 0
  lassign [inst_center [lindex $flops 0]] x y
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    if {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]} {
      incr across
    }
    lassign [inst_center $to] next_x next_y
    incr length [expr {abs($next_x - $x) + abs($next_y - $y)}]
    set x $next_x
    set y $next_y
  }
  list $across $length
}

# Order each chain by clock tree leaf once the tree stands, so that most hops
# stay within one leaf. A leaf is the net on the flops' clock pins, behind a
# clock gate too. The flops, the chain ends and the rule for the last flop stay
# as stitched.
proc scan_order_by_leaf {} {
  global scan_clocks scan_lane_width sync_first_stage_pattern
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lane [expr {round($scan_lane_width * $dbu)}]
  set old_nets {}
  for {set chain 0} {$chain < [llength $scan_clocks]} {incr chain} {

    # Chain as it stands
    set flops {}
    set links [scan_links [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set head_net [[lindex $links 0 1] getNet]
    while {[llength $links] == 1 && [lindex $links 0 0] eq "flop"} {
      set inst [[lindex $links 0 1] getInst]
      lappend flops $inst
      set links [scan_links [[$inst findITerm QN] getNet]]
    }
    if {[llength $links] != 1 || [[lindex $links 0 1] getName] ne "scan_out\[$chain\]"} {
      error "scan: chain $chain breaks after [llength $flops] flops"
    }
    set before [scan_hops $flops]

    # Repair may have buffered the way to scan_out. Its first cell that
    # serves nothing else moves to the new last flop.
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set tail_load ""
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
        break
      }
      set tail_load [$driver findITerm A]
      set net [$tail_load getNet]
      if {[llength [$net getITerms]] > 2 || [llength [$net getBTerms]] > 0} {
        break
      }
    }
    if {$tail_load eq ""} {
      error "scan: scan_out\[$chain\] has no buffer"
    }

    # Leaves, each in lanes
    set leaves {}
    foreach inst $flops {
      dict lappend leaves [[$inst findITerm CLK] getNet] $inst
    }
    set groups {}
    dict for {clock_net insts} $leaves {
      lappend groups [scan_chain_order $insts $lane]
    }

    # From the chain's old start, the leaf that has an end nearest the last
    # flop comes next, entered at that end.
    set ordered {}
    lassign [inst_center [lindex $flops 0]] x y
    while {[llength $groups]} {
      set best_distance inf
      set index 0
      foreach group $groups {
        foreach end {0 end} {
          lassign [inst_center [lindex $group $end]] group_x group_y
          set distance [expr {abs($group_x - $x) + abs($group_y - $y)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best $index
            set best_end $end
          }
        }
        incr index
      }
      set group [lindex $groups $best]
      set groups [lreplace $groups $best $best]
      if {$best_end eq "end"} {
        set group [lreverse $group]
      }
      lappend ordered {*}$group
      lassign [inst_center [lindex $group end]] x y
    }
    set tail [lindex $ordered end]
    if {[string match $sync_first_stage_pattern [$tail getName]]} {
      set ordered [lreplace $ordered end-1 end $tail [lindex $ordered end-1]]
      set tail [lindex $ordered end]
    }

    # Stitch in the new order
    set net $head_net
    foreach inst $ordered {
      set scan_input [$inst findITerm SI]
      lappend old_nets [[$scan_input getNet] getName]
      $scan_input disconnect
      $scan_input connect $net
      set net [[$inst findITerm QN] getNet]
    }
    lappend old_nets [[$tail_load getNet] getName]
    $tail_load disconnect
    $tail_load connect $net
    if {[string match scan_out_buffer_* [[$tail_load getInst] getName]]} {
      [$tail_load getInst] setLocation {*}[inst_center $tail]
    }

    set after [scan_hops $ordered]
    puts [format "scan: chain %d, %d flops in %d leaves, %d hops across leaves before, %d after,\
 %.0f um of hops before, %.0f after" $chain [llength $ordered] [dict size $leaves] [lindex $before 0] \
      [lindex $after 0] [expr {[lindex $before 1] / double($dbu)}] [expr {[lindex $after 1] / double($dbu)}]]
  }

  # Buffers left without loads
  set removed 0
  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [[lindex [$net getITerms] 0] getInst]
    if {[regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      odb::dbNet_destroy $net
      scan_remove_dead $driver
      incr removed
    }
  }
  puts "scan: $removed unloaded buffers removed"
}

# Remove a cell that drives nothing any more, and the tie behind it
proc scan_remove_dead {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal]} {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      if {$driver ne ""} {
        scan_remove_dead $driver
      }
      odb::dbNet_destroy $net
    }
  }
}

# Split sinks across the longer side into the given number of groups of
# nearly equal size
proc scan_enable_groups {sinks count} {
  if {$count <= 1} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign $sink iterm x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set left [expr {$count / 2}]
  set split [expr {[llength $sorted] * $left / $count}]
  concat [scan_enable_groups [lrange $sorted 0 $split-1] $left] \
    [scan_enable_groups [lrange $sorted $split end] [expr {$count - $left}]]
}

# Buffer tree from the scan_en port to every SE pin, level by level from the
# leaves
proc scan_enable_tree {} {
  global scan_enable_fanout scan_enable_buffer
  set block [ord::get_db_block]
  set root [[$block findBTerm scan_en] getNet]
  set buffer_master [[ord::get_db] findMaster $scan_enable_buffer]

  set sinks {}
  foreach iterm [$root getITerms] {
    lassign [inst_center [$iterm getInst]] x y
    lappend sinks [list $iterm $x $y]
  }
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [inst_center $inst] x y
      lappend sinks [list [$inst findITerm SE] $x $y]
    }
  }

  set level 0
  set buffers 0
  while {[llength $sinks] > $scan_enable_fanout} {
    set next {}
    set group_index 0
    set count [expr {([llength $sinks] + $scan_enable_fanout - 1) / $scan_enable_fanout}]
    foreach group [scan_enable_groups $sinks $count] {
      set name "scan_enable_buffer_${level}_$group_index"
      set net [odb::dbNet_create $block "scan_enable_${level}_$group_index"]
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set x_sum 0
      set y_sum 0
      foreach sink $group {
        lassign $sink iterm x y
        $iterm disconnect
        $iterm connect $net
        incr x_sum $x
        incr y_sum $y
      }
      set x [expr {$x_sum / [llength $group]}]
      set y [expr {$y_sum / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm Y] connect $net
      lappend next [list [$buffer findITerm A] $x $y]
      incr group_index
      incr buffers
    }
    set sinks $next
    incr level
  }
  foreach sink $sinks {
    lassign $sink iterm
    $iterm disconnect
    $iterm connect $root
  }
  puts "scan: scan_en tree of $buffers buffers in $level levels"
}
