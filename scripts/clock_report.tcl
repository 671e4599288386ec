# Clock insertion, skew and hold cells of a clock tree or routed layout
set settings_dir [file join [file dirname [info script]] .. flow settings]
source $settings_dir/common.tcl
source $settings_dir/cts.tcl
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Targets of the specification
set insertion_limit 350.0
set skew_limit 80.0
set macro_balance_limit 10.0
set hold_share_limit 10.0
set hold_share_budget 2.0
set clocks {clk pclk}
# Seventeen register files, or nine in the eight-bank derivative
set layout_variant [expr {[info exists ::env(LAYOUT_VARIANT)] ? $::env(LAYOUT_VARIANT) : ""}]
set macro_count [dict get {{} 17 b8 9} $layout_variant]

# The macro's Liberty has no clock tree path arcs, so its internal clock
# arrival counts as zero, an estimate. The run stops if such arcs appear.
set macro_internal 0.0

# Hold cells are the repair's buffers, which it names hold<N>, and every HB
# delay cell, which the flow allows only for hold repair.
set hold_name_pattern {^hold[0-9]+$}
set hold_master_pattern {^HB[0-9]xp67_ASAP7_75t_}

set failures {}
proc failure {message} {
  global failures
  puts "FAIL: $message"
  lappend failures "FAIL: $message"
}

foreach name {DEF REPORT} {
  if {![info exists ::env($name)]} {
    error "clock_report: $name is not set"
  }
}

# Libraries by corner
define_corners slow fast
foreach flavour $vt_flavours {
  set vt [dict get {L LVT R RVT SL SLVT} $flavour]
  foreach {corner process} {slow SS fast FF} {
    foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$version.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
}
foreach master $macro_masters {
  read_liberty -corner slow $lib_dir/$master.lib
  read_liberty -corner fast $lib_dir/$master.lib
  set liberty [open $lib_dir/$master.lib]
  if {[regexp {clock_tree_path} [read $liberty]]} {
    error "clock_report: the Liberty of $master now states an internal clock delay, which this report counts as zero"
  }
  close $liberty
}

# Layout
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $lef_dir/$master.lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Functional constraints with the tree propagated
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : [file join [file dirname [info script]] .. constraints func.sdc]}]

# Parasitics
# A routed layout without a given SPEF is extracted here. Before routing the
# wires are estimated from placement as in the flow.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
# A SPEF read once without -corner left the fast corner's clock arrivals 4 to
# 7 ps early against a session of that corner alone, as sign-off times it, so
# each corner reads the file for itself.
proc read_spef_by_corner {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef_by_corner $::env(SPEF)
  set parasitics "SPEF $::env(SPEF)"
} elseif {$routed} {
  set spef [file rootname $::env(REPORT)].spef
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef_by_corner $spef
  set parasitics "extracted from the routing"
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock wires on $clock_wire_layer"
}

# Early and late arrival of the rising edge at a pin, with the clock that
# brings it
proc rising_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return {}
  }
  list $clock $early $late
}

proc average {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

set macros [get_cells -hierarchical -filter [join [lmap master $macro_masters {string cat "ref_name == $master"}] " || "]]
if {[llength $macros] != $macro_count} {
  failure "[llength $macros] register files, not $macro_count"
}

set lines {}
lappend lines "Clock report of $::env(DEF)" ""
lappend lines "Parasitics: $parasitics."
lappend lines "Arrivals are the late rising edge with the 5% derate, in ps from the clock port."
lappend lines "A macro is also held to the flop mean midway between early and late arrival, as sign-off forms the mean arrival."
lappend lines [format "Macro clock pins count an internal arrival of %.0f ps, because the macro's Liberty states none. This is an estimate." $macro_internal]
lappend lines [format "Limits: insertion %.0f ps, skew %.0f ps over every flop and macro clock pin of a clock, and each macro within %.0f ps of the flop mean." $insertion_limit $skew_limit $macro_balance_limit]
lappend lines "A macro's row gives its rclk and wclk pins, and its skew is their spread together with the flops."

foreach corner {slow fast} {
  lappend lines "" [format "Corner %s (%s)" $corner [dict get {slow {SS, 0.63 V, 100 C} fast {FF}} $corner]] ""
  lappend lines [format "%-34s %6s %9s %9s %9s %9s   %s" sinks pins "min" mean "max" skew "from the flop mean, late and midway"]
  foreach clock $clocks {

    # Flops
    set flops {}
    set flop_midpoints {}
    set missing 0
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
      # The timer lists the macro's rclk among the registers
      if {[get_property [$pin instance] ref_name] in $macro_masters} {
        continue
      }
      set arrival [rising_arrival $pin $corner]
      if {$arrival eq ""} {
        incr missing
        continue
      }
      lassign $arrival pin_clock early late
      lappend flops $late
      lappend flop_midpoints [expr {($early + $late) / 2.0}]
    }
    if {$missing} {
      failure "$missing $clock flop clock pins have no rising arrival at $corner"
    }
    if {[llength $flops] == 0} {
      failure "no flops on $clock at $corner"
      continue
    }
    set flop_low [tcl::mathfunc::min {*}$flops]
    set flop_high [tcl::mathfunc::max {*}$flops]
    set flop_mean [average $flops]
    set flop_midpoint [average $flop_midpoints]
    dict set flop_means $corner $clock $flop_mean
    lappend lines [format "%-34s %6d %9.1f %9.1f %9.1f %9.1f   midway mean %.1f" "$clock flops" [llength $flops] \
      $flop_low $flop_mean $flop_high [expr {$flop_high - $flop_low}] $flop_midpoint]
    set sinks $flops

    # Macro clock pins on this clock
    foreach inst $macros {
      set arrivals {}
      set midpoints {}
      foreach pin $macro_clock_pins {
        set arrival [rising_arrival [get_pins [get_full_name $inst]/$pin] $corner]
        if {$arrival eq ""} {
          failure "[get_full_name $inst]/$pin has no rising arrival at $corner"
          continue
        }
        lassign $arrival pin_clock early late
        if {$pin_clock eq $clock} {
          lappend arrivals [expr {$late + $macro_internal}]
          lappend midpoints [expr {($early + $late) / 2.0 + $macro_internal}]
        }
      }
      if {[llength $arrivals] == 0} {
        continue
      }
      lappend sinks {*}$arrivals
      set mean [average $arrivals]
      set midway_offset [expr {[average $midpoints] - $flop_midpoint}]
      lappend lines [format "%-34s %6d %9.1f %9.1f %9.1f %9.1f   %+.1f, %+.1f" [get_full_name $inst] \
        [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals] \
        [spread [concat $flops $arrivals]] [expr {$mean - $flop_mean}] $midway_offset]
      if {abs($mean - $flop_mean) > $macro_balance_limit} {
        failure [format "%s clock pins %+.1f ps from the %s flop mean at %s, over %.0f ps" [get_full_name $inst] \
          [expr {$mean - $flop_mean}] $clock $corner $macro_balance_limit]
      }
      if {abs($midway_offset) > $macro_balance_limit} {
        failure [format "%s clock pins %+.1f ps from the %s flop mean at %s midway between early and late, over %.0f ps" \
          [get_full_name $inst] $midway_offset $clock $corner $macro_balance_limit]
      }
    }

    # Every sink of the clock
    set insertion [tcl::mathfunc::max {*}$sinks]
    set skew [spread $sinks]
    lappend lines [format "%-34s %6d %9.1f %9s %9.1f %9.1f" "$clock all sinks" [llength $sinks] \
      [tcl::mathfunc::min {*}$sinks] "" $insertion $skew]
    if {$insertion > $insertion_limit} {
      failure [format "%s insertion %.1f ps at %s, over %.0f ps" $clock $insertion $corner $insertion_limit]
    }
    if {$skew > $skew_limit} {
      failure [format "%s skew %.1f ps at %s, over %.0f ps" $clock $skew $corner $skew_limit]
    }
  }
}

# Sinks of the functional ECO and the flagged port registers
# A used spare flop has its clock pin off its cluster's tie net. Each port
# register is found by walking back from the port through single-input cells.
set eco_sinks {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL" && ![string match *_low [$net getName]]} {
    dict lappend eco_sinks [$inst getName] "spare flop"
  }
}
foreach bit {63 62 61 60 59 58} {
  set net [[$block findBTerm "cand_data\[$bit\]"] getNet]
  set register {}
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      set register [string map {\\ {}} [$inst getName]]
      break
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    set net [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
  }
  if {$register eq ""} {
    failure "no port register found behind cand_data\[$bit\]"
  } else {
    dict lappend eco_sinks $register "cand_data\[$bit\]"
  }
}
set clocked {}
foreach clock $clocks {
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    dict set clocked [get_full_name $pin] $clock
  }
}
set spare_sinks [llength [lsearch -all [dict values $eco_sinks] "*spare flop*"]]
if {$spare_sinks} {
  lappend lines "" "Sinks of the functional ECO and the port registers of cand_data\[63:58\]" ""
} else {
  lappend lines "" "Port registers of cand_data\[63:58\] (no spare flop is in use)" ""
}
lappend lines "Late rising arrival at the clock pin in ps, and its offset from the flop mean of its clock. They count among the flops above."
lappend lines [format "%-40s %-36s %-5s %9s %9s %9s %9s" register role clock slow offset fast offset]
dict for {register roles} $eco_sinks {
  set row {}
  set sink_clock none
  if {![dict exists $clocked $register/CLK]} {
    failure "no clock reaches $register/CLK"
  } else {
    set sink_clock [dict get $clocked $register/CLK]
  }
  foreach corner {slow fast} {
    if {$sink_clock eq "none" || ![dict exists $flop_means $corner $sink_clock]} {
      lappend row [format "%9s %9s" none none]
      continue
    }
    set arrival [rising_arrival [get_pins $register/CLK] $corner]
    if {[lindex $arrival 0] ne $sink_clock} {
      failure "$register/CLK has no rising $sink_clock arrival at $corner"
      lappend row [format "%9s %9s" none none]
      continue
    }
    lassign $arrival pin_clock early late
    lappend row [format "%9.1f %+9.1f" $late [expr {$late - [dict get $flop_means $corner $sink_clock]}]]
  }
  set role [expr {[lindex $roles 0] eq "spare flop" ? "spare flop" : "port register of [join $roles {, }]"}]
  lappend lines [format "%-40s %-36s %-5s %s %s" $register $role $sink_clock {*}$row]
}

# Clock gates, with the arrival at the clock pin and at the output, and the
# worst setup and hold slack of their enables
set gates [lsort [lmap gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] { get_full_name $gate }]]
if {![llength $gates]} {
  failure "no clock gate found"
}
lappend lines "" "Clock gates" ""
lappend lines "Late rising arrival at each gate's clock pin and output, in ps, at the slow and the fast corner."
lappend lines [format "%-52s %-20s %9s %9s %9s %9s" gate cell "CLK slow" "GCLK slow" "CLK fast" "GCLK fast"]
foreach gate $gates {
  set row {}
  foreach corner {slow fast} {
    foreach pin {CLK GCLK} {
      set arrival [rising_arrival [get_pins $gate/$pin] $corner]
      if {![llength $arrival]} {
        failure "no clock arrival at $gate/$pin at $corner"
        lappend row nan
      } else {
        lappend row [lindex $arrival 2]
      }
    }
  }
  lappend lines [format "%-52s %-20s %9.1f %9.1f %9.1f %9.1f" $gate [get_property [get_cells $gate] ref_name] {*}$row]
}
set enables [get_pins -of_objects [get_cells $gates] -filter "name == ENA"]
foreach corner {slow fast} {
  foreach {kind delay} {setup max hold min} {
    sta::redirect_string_begin
    report_checks -path_delay $delay -scene $corner -to $enables -format end -group_path_count 1 -digits 1
    set text [sta::redirect_string_end]
    set slack ""
    foreach {match pin value} [regexp -all -inline {(\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((?:VIOLATED|MET)\)} $text] {
      if {$slack eq "" || $value < $slack} {
        set slack $value
        set endpoint $pin
      }
    }
    if {$slack eq ""} {
      failure "no $kind check on the gate enables at $corner"
      continue
    }
    lappend lines [format "Gate enables, %s at %s: worst slack %.1f ps at %s" $kind $corner $slack $endpoint]
    if {$slack < 0} {
      failure [format "gate enable %s %s slack %.1f ps at %s" $endpoint $kind $slack $corner]
    }
  }
}

# Hold cells against the cell area, without taps, fill and decap
set cell_area 0.0
set hold_area 0.0
set hold_by_name 0
set hold_by_master 0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(FILLER|DECAP|TAPCELL)} $master_name]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  set named [regexp $hold_name_pattern [$inst getName]]
  set delay [regexp $hold_master_pattern $master_name]
  incr hold_by_name $named
  incr hold_by_master $delay
  if {$named || $delay} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}
set hold_share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 100.0}]
lappend lines "" "Hold cells" ""
lappend lines "A hold cell is named hold<N> by the repair, or is an HB delay cell, which the flow allows only for hold."
lappend lines [format "%d hold cells (%d by name, %d delay cells), %.1f um2 of %.1f um2 cell area: %.2f%%" \
  $hold_cells $hold_by_name $hold_by_master $hold_area $cell_area $hold_share]
lappend lines [format "Budget %.0f%%: %s. Limit %.0f%%: %s." $hold_share_budget \
  [expr {$hold_share <= $hold_share_budget ? "within" : "over"}] $hold_share_limit \
  [expr {$hold_share < $hold_share_limit ? "met" : "missed"}]]
if {$hold_share >= $hold_share_limit} {
  failure [format "hold cells take %.2f%% of the cell area, the limit is under %.0f%%" $hold_share $hold_share_limit]
}

lappend lines "" [expr {[llength $failures] ? "Result: [llength $failures] misses" : "Result: every target met"}]
lappend lines {*}$failures
set report [open $::env(REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {[llength $failures]} {
  exit 1
}
