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
