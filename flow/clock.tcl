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
proc macro_clock_buffers {macro_master} {
  set block [ord::get_db_block]
  set buffers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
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

# On extracted wires every pair of sizes is tried on all macros at once, and
# each macro keeps the pair nearest the flops at both corners. The finer steps
# of a pair leave room for the few ps by which other timers read these
# branches differently.
proc balance_macro_clock_pairs {stage_name macro_buffers sizes pin limit} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set targets [dict create slow [mean_clock_arrival clk slow] fast [mean_clock_arrival clk fast]]
  puts [format "%s: mean flop arrival %.1f ps slow, %.1f ps fast" $stage_name \
    [dict get $targets slow] [dict get $targets fast]]
  set chosen {}
  foreach trunk_size $sizes {
    foreach leaf_size $sizes {
      dict for {macro names} $macro_buffers {
        [$block findInst [lindex $names 0]] swapMaster [$db findMaster $trunk_size]
        [$block findInst [lindex $names 1]] swapMaster [$db findMaster $leaf_size]
      }
      dict for {macro names} $macro_buffers {
        set errors [macro_clock_error $macro $pin $targets]
        set worst [tcl::mathfunc::max {*}[lmap error $errors { expr {abs($error)} }]]
        if {![dict exists $chosen $macro] || $worst < [lindex [dict get $chosen $macro] 2]} {
          dict set chosen $macro [list $trunk_size $leaf_size $worst]
        }
      }
    }
  }
  dict for {macro names} $macro_buffers {
    lassign [dict get $chosen $macro] trunk_size leaf_size
    [$block findInst [lindex $names 0]] swapMaster [$db findMaster $trunk_size]
    [$block findInst [lindex $names 1]] swapMaster [$db findMaster $leaf_size]
  }
  report_macro_balance $stage_name $macro_buffers $pin $limit $targets
}
