# Worst paths through the functional ECO's cells and pins, one corner and one mode
set script_dir [file dirname [info script]]
set settings_dir [file join $script_dir .. flow settings]
source $settings_dir/common.tcl
source $settings_dir/functional_eco.tcl
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

foreach name {CORNER MODE DEF SPEF RESULT} {
  if {![info exists ::env($name)]} {
    error "eco_paths: $name is not set"
  }
}
set corner $::env(CORNER)
set mode $::env(MODE)
if {$corner ni {slow fast} || $mode ni {func shift}} {
  error "eco_paths: CORNER must be slow or fast and MODE func or shift"
}
set sdc [expr {[info exists ::env(SDC)] && $::env(SDC) ne "" ? $::env(SDC) : [file join $script_dir .. constraints $mode.sdc]}]

# Libraries of the corner
set process [dict get {slow SS fast FF} $corner]
foreach flavour $vt_flavours {
  set vt [dict get {L LVT R RVT SL SLVT} $flavour]
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$version.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $lib_dir/$macro_master.lib

# Layout and parasitics
# The parasitics come before the constraints, because the port budgets take
# their reference register from the clock arrivals as the SDC is read.
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $lef_dir/$macro_master.lef
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $sdc

# Used spares, from the nets that the ECO made
set block [ord::get_db_block]
set spares {}
foreach net [$block getNets] {
  if {![string match eco_* [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[string match spare_* $name] && $name ni $spares} {
      lappend spares $name
    }
  }
}
set spares [lsort $spares]
if {[llength $spares] == 0} {
  error "eco_paths: no spare drives or takes an eco_* net in $::env(DEF)"
}

# Points to time in this mode: each spare pin, the base pins that moved to
# new nets, and the flagged output
set points {}
foreach spare $spares {
  foreach pin [lsort [lmap pin [get_pins $spare/*] {get_full_name $pin}]] {
    lappend points spare $pin
  }
}
foreach {sink pin net} $eco_sinks {
  if {($pin eq "SI") == ($mode eq "shift")} {
    lappend points moved $sink/$pin
  }
}
lappend points output cand_data\[63\]

set clock_pins [lmap pin [all_registers -clock_pins] {get_full_name $pin}]
set data_pins [lmap pin [all_registers -data_pins] {get_full_name $pin}]
set delay [dict get {slow max fast min} $corner]
set check [dict get {slow setup fast hold} $corner]

set failures {}
set rows {}
foreach {kind point} $points {
  if {$kind eq "output"} {
    set object [get_ports $point]
    set side -to
  } else {
    set object [get_pins $point]
    if {$point in $clock_pins} {
      set side -from
    } elseif {$point in $data_pins} {
      set side -to
    } else {
      set side -through
    }
  }
  if {[llength $object] != 1} {
    lappend failures "FAIL: $point is not in the design"
    continue
  }
  set ends [find_timing_paths $side $object -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    # A spare pin on a net that the mode holds constant has no path. Every
    # other point must have one.
    if {$kind ne "spare"} {
      lappend failures "FAIL: no $check path at $point in $mode at $corner"
    }
    lappend rows [list $point [string range $side 1 end] "no path" "" ""]
    continue
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  lappend rows [list $point [string range $side 1 end] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]] [format %.1f $slack]]
  if {$slack < 0} {
    lappend failures [format "FAIL: %s slack %.1f ps at %s in %s at %s" $check $slack $point $mode $corner]
  }
}

# Late rising arrival at the new clock sink and the flagged port register,
# against the mean over every flop of clk as the clock report forms it
proc late_arrival {pin} {
  sta::redirect_string_begin
  report_arrival -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    return {}
  }
  return $late
}

set arrivals {}
if {$mode eq "func"} {
  set flops {}
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] ref_name] eq $macro_master} {
      continue
    }
    set late [late_arrival $pin]
    if {$late ne ""} {
      lappend flops $late
    }
  }
  set flop_mean [expr {[tcl::mathop::+ {*}$flops] / double([llength $flops])}]
  set sinks {}
  foreach spare $spares {
    if {[llength [get_pins -quiet $spare/CLK]]} {
      lappend sinks $spare/CLK
    }
  }
  lappend sinks {u_cand_sorter.data_q[63]$_DFF_P_/CLK}
  foreach pin $sinks {
    set late [late_arrival [get_pins $pin]]
    if {$late eq ""} {
      lappend failures "FAIL: no rising clk arrival at $pin at $corner"
      continue
    }
    lappend arrivals [list $pin [format %.1f $late] [format %+.1f [expr {$late - $flop_mean}]]]
  }
}

# Result
proc rst_table {header rows} {
  set widths {}
  for {set index 0} {$index < [llength $header]} {incr index} {
    set width [string length [lindex $header $index]]
    foreach row $rows {
      set width [expr {max($width, [string length [lindex $row $index]])}]
    }
    lappend widths $width
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  foreach row [list $header {*}$rows] {
    lappend lines [string trimright [join [lmap cell $row width $widths {format %-*s $width $cell}] "  "]]
    if {$row eq $header} {
      lappend lines $rule
    }
  }
  lappend lines $rule
  join $lines \n
}

set lines {}
lappend lines [format "Worst %s path at each point of the functional ECO, %s mode, %s corner (%s), slack in ps" $check $mode $corner \
  [dict get {slow {SS, 0.63 V, 100 C} fast FF} $corner]]
lappend lines "Layout $::env(DEF), parasitics $::env(SPEF), constraints $sdc" ""
lappend lines [rst_table {Point Path Start End Slack} $rows]
if {$mode eq "func"} {
  lappend lines "" [format "Late rising clk arrival in ps at %s, against the mean of %d flops (%.1f ps)" $corner [llength $flops] $flop_mean] ""
  lappend lines [rst_table {Pin Arrival Offset} $arrivals]
}
lappend lines "" [expr {[llength $failures] ? "eco_paths: FAIL, [llength $failures] miss[expr {[llength $failures] > 1 ? "es" : ""}]" : "eco_paths: every point met"}]
lappend lines {*}$failures
set out [open $::env(RESULT) w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
if {[llength $failures]} {
  exit 1
}
