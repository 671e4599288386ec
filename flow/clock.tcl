# Macro clock balance

# Arrival of one macro's clock pin from the flops' mean, at each corner
proc macro_clock_error {macro pin targets} {
  set errors {}
  dict for {corner target} $targets {
    lappend errors [expr {[clock_pin_arrival [get_pins $macro/$pin] $corner] - $target}]
  }
  return $errors
}

# The two buffers of each macro, trunk first, found by name
proc macro_clock_buffers {macro_masters} {
  set block [ord::get_db_block]
  set buffers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $macro_masters} {
      set name [$inst getName]
      dict set buffers $name [list ${name}_clock_trunk ${name}_clock_leaf]
    }
  }
  return $buffers
}

# Each stage in turn, the leaf stage first, tries every size on all macros at
# once and keeps for each macro the size that comes nearest to the flops at
# both corners. The refresh command brings the parasitics up to date after a
# change; on extracted wires it is left empty, since the wires stay.
proc balance_macro_clocks {stage_name macro_buffers sizes pin limit refresh} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  {*}$refresh
  set targets [dict create slow [mean_clock_arrival clk slow] fast [mean_clock_arrival clk fast]]
  puts [format "%s: mean flop arrival %.1f ps slow, %.1f ps fast" $stage_name \
    [dict get $targets slow] [dict get $targets fast]]
  foreach stage {1 0} {
    set chosen {}
    foreach size $sizes {
      dict for {macro names} $macro_buffers {
        [$block findInst [lindex $names $stage]] swapMaster [$db findMaster $size]
      }
      {*}$refresh
      dict for {macro names} $macro_buffers {
        set errors [macro_clock_error $macro $pin $targets]
        set worst [tcl::mathfunc::max {*}[lmap error $errors { expr {abs($error)} }]]
        if {![dict exists $chosen $macro] || $worst < [lindex [dict get $chosen $macro] 1]} {
          dict set chosen $macro [list $size $worst]
        }
      }
    }
    dict for {macro names} $macro_buffers {
      [$block findInst [lindex $names $stage]] swapMaster [$db findMaster [lindex [dict get $chosen $macro] 0]]
    }
  }
  {*}$refresh
  report_macro_balance $stage_name $macro_buffers $pin $limit $targets
}

# Each macro's arrival and buffer sizes, with a warning over the limit
proc report_macro_balance {stage_name macro_buffers pin limit targets} {
  set block [ord::get_db_block]
  dict for {macro names} $macro_buffers {
    set errors [macro_clock_error $macro $pin $targets]
    puts [format "%s: %s arrives %+.1f ps slow, %+.1f ps fast from the flops, with %s" $stage_name $macro {*}$errors \
      [lmap name $names { [[$block findInst $name] getMaster] getName }]]
    if {[tcl::mathfunc::max {*}[lmap error $errors { expr {abs($error)} }]] > $limit} {
      puts "$stage_name: WARNING $macro is more than $limit ps from the flops"
    }
  }
}

# Early and late arrival of the rising clk edge at a pin
proc clock_pin_edges {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clk arrival at [get_full_name $pin] at $corner"
  }
  list $early $late
}

# Mean midway and late arrival of the clk flops at each corner, over the
# sinks that the clock report counts: every edge-triggered register but the
# macros.
proc flop_clock_means {macro_masters} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] ref_name] ni $macro_masters} {
      lappend pins $pin
    }
  }
  set means {}
  foreach corner {slow fast} {
    set mid 0.0
    set late 0.0
    foreach pin $pins {
      lassign [clock_pin_edges $pin $corner] early pin_late
      set mid [expr {$mid + ($early + $pin_late) / 2.0}]
      set late [expr {$late + $pin_late}]
    }
    dict set means $corner [list [expr {$mid / [llength $pins]}] [expr {$late / [llength $pins]}]]
  }
  return $means
}

# A macro's clock pins from the flop means, as a list of the midway and the
# late offset at each corner in turn
proc macro_clock_offsets {macro pins means} {
  set offsets {}
  dict for {corner mean} $means {
    lassign $mean flop_mid flop_late
    set mid 0.0
    set late 0.0
    foreach pin $pins {
      lassign [clock_pin_edges [get_pins $macro/$pin] $corner] early pin_late
      set mid [expr {$mid + ($early + $pin_late) / 2.0}]
      set late [expr {$late + $pin_late}]
    }
    lappend offsets [expr {$mid / [llength $pins] - $flop_mid}] [expr {$late / [llength $pins] - $flop_late}]
  }
  return $offsets
}

# On extracted wires each macro in turn tries every pair of sizes while the
# others keep theirs. It takes a new pair only where that brings its worst
# offset down by more than the given gain, so that a rerouted round can end
# with no change. Ten of the trunk buffers can share one tap net, so a
# macro's arrival depends on its neighbours' trunks, and the macros are
# visited twice. The trunks load the tree above the flops as well, so the
# flop means are read again after each visit.
#
# Both readings of an offset count. The clock report judges the late edge,
# and sign-off's mean arrival lies midway between early and late. The
# macro branches spread less between early and late than the deeper flop
# branches, so a macro reads about 5 ps earlier by the late edge than midway
# at the slow corner, and about 2 ps at the fast one.
proc balance_macro_clock_pairs {stage_name macro_buffers sizes pins limit macro_masters gain} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set means [flop_clock_means $macro_masters]
  puts [format "%s: flop mean %.1f ps midway, %.1f ps late at slow, %.1f and %.1f ps at fast" $stage_name \
    {*}[dict get $means slow] {*}[dict get $means fast]]
  puts [format "%s: sign-off's mean arrival %.1f ps slow, %.1f ps fast" $stage_name \
    [mean_clock_arrival clk slow] [mean_clock_arrival clk fast]]
  foreach pass {1 2} {
    dict for {macro names} $macro_buffers {
      set trunk [$block findInst [lindex $names 0]]
      set leaf [$block findInst [lindex $names 1]]
      set offsets [macro_clock_offsets $macro $pins $means]
      set current_worst [tcl::mathfunc::max {*}[lmap offset $offsets { expr {abs($offset)} }]]
      set best [list [[$trunk getMaster] getName] [[$leaf getMaster] getName] [expr {$current_worst - $gain}]]
      foreach trunk_size $sizes {
        foreach leaf_size $sizes {
          $trunk swapMaster [$db findMaster $trunk_size]
          $leaf swapMaster [$db findMaster $leaf_size]
          set offsets [macro_clock_offsets $macro $pins $means]
          set worst [tcl::mathfunc::max {*}[lmap offset $offsets { expr {abs($offset)} }]]
          if {$worst < [lindex $best 2]} {
            set best [list $trunk_size $leaf_size $worst]
          }
        }
      }
      $trunk swapMaster [$db findMaster [lindex $best 0]]
      $leaf swapMaster [$db findMaster [lindex $best 1]]
    }
    set means [flop_clock_means $macro_masters]
    puts [format "%s: pass %d, flop mean %.1f ps midway, %.1f ps late at slow, %.1f and %.1f ps at fast" \
      $stage_name $pass {*}[dict get $means slow] {*}[dict get $means fast]]
  }
  set misses 0
  dict for {macro names} $macro_buffers {
    set offsets [macro_clock_offsets $macro $pins $means]
    puts [format "%s: %s arrives %+.1f midway, %+.1f late at slow, %+.1f and %+.1f at fast, with %s" \
      $stage_name $macro {*}$offsets [lmap name $names { [[$block findInst $name] getMaster] getName }]]
    if {[tcl::mathfunc::max {*}[lmap offset $offsets { expr {abs($offset)} }]] > $limit} {
      puts "$stage_name: WARNING $macro is more than $limit ps from the flops"
      incr misses
    }
  }
  return $misses
}
