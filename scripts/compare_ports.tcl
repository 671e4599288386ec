# Port slack of the hand-off views against the block's own timing, by port group
lassign $argv kind report
set sessions [lrange $argv 2 end]
if {$kind ni {liberty sdc} || [llength $sessions] == 0 || [llength $sessions] % 3} {
  puts stderr "usage: compare_ports.tcl liberty|sdc REPORT {SESSION REFERENCE VIEW}..."
  exit 2
}

# Tolerances
# A view may show at most "optimistic" ps more slack than the block, which
# could hide a violation, and at most "pessimistic" ps less, which costs the
# top level margin.
# A Liberty model stands for each port by tables over slew and load, with
# the port net's wire lumped into a pin capacitance that the driving cells
# of the ports, the clock port among them, see in place of the net. That
# moves slack by up to about 2 ps. The model is written by the router's
# timer, whose delays through cells behind slowly switching nets (the APB
# write data through hold delay cells, the *_valid enables behind their
# heavily loaded input buffers) differ from OpenSTA's by up to about 12 ps
# on route-10, where the model came out pessimistic at each such port.
# The hand-off constraints differ from the project's only in the register
# pin that the budgets count from. The project's constraints take, at each
# corner, the register whose midway arrival is nearest the mean, and more
# than 600 registers lie within 0.5 ps of it with late arrivals over a range
# of 4.1 to 4.7 ps at slow on the layouts of release 1.6, so its pin is
# known only to that range. The hand-off pin is one ungated register for
# both corners, chosen at the middle of those ranges and within 1.7 ps of
# it. The two then differed by up to 3.15 ps. In shift OpenSTA passes no
# rising edge through the clock gates whose test enable is held, so the
# project's constraints then count from the mean of the ungated registers
# alone, 2.4 ps later at slow on route-10.
set tolerances {
  liberty {optimistic 3.0 pessimistic 15.0
    reason "table interpolation and the port nets lumped into pin capacitances (optimistic side);\
the model's timer, whose delays behind slowly switching nets differ from OpenSTA's (pessimistic side)"}
  sdc {optimistic 5.0 pessimistic 5.0
    reason "the budgets' register pin, one for both corners against the project's at each corner,\
whose late arrival is known only to a range of up to 4.7 ps among the registers at the mean"}
}
set optimistic [dict get $tolerances $kind optimistic]
set pessimistic [dict get $tolerances $kind pessimistic]
set tolerance_reason [dict get $tolerances $kind reason]

set groups {
  tower_* {tower_*}
  track_* {track_*}
  cand_* {cand_*}
  APB {psel penable pwrite paddr* pwdata* prdata* pready pslverr}
  scan/test {scan_in* scan_out* scan_en test_mode}
  resets {rst_n presetn}
  clocks {clk pclk}
}
# Ports that the model cannot stand for in the mode it is written for
set left_out {}
if {$kind eq "liberty"} {
  set left_out {
    {clk pclk} "clocks"
    {rst_n presetn} "the resets are bounded by set_max_delay -ignore_clock_latency, which a model's checks against its clock pins cannot state"
    {scan_en test_mode} "held at 0 by case analysis in func, so the model has no arcs for them"
  }
}

proc read_result {file_name} {
  if {![file exists $file_name]} {
    error "compare_ports: $file_name is missing"
  }
  set result [dict create ports {} clocks {}]
  set in [open $file_name]
  while {[gets $in line] >= 0} {
    switch -- [lindex $line 0] {
      corner { dict set result corner [lindex $line 1] }
      worst { dict set result worst [dict create {*}[lrange $line 1 end]] }
      clock { dict set result clocks [lindex $line 1] [dict create {*}[lrange $line 2 end]] }
      port { dict set result ports [lindex $line 1] [dict create {*}[lrange $line 2 end]] }
      default { error "compare_ports: line not understood in $file_name: $line" }
    }
  }
  close $in
  foreach key {corner worst} {
    if {![dict exists $result $key]} {
      error "compare_ports: $file_name has no $key line"
    }
  }
  if {[dict size [dict get $result ports]] == 0} {
    error "compare_ports: $file_name lists no port"
  }
  return $result
}

proc group_of {port} {
  global groups left_out
  foreach {names reason} $left_out {
    if {$port in $names} {
      return ""
    }
  }
  foreach {group patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        return $group
      }
    }
  }
  return "other"
}

set failures {}
proc failure {message} {
  global failures
  lappend failures "FAIL: $message"
}
proc timed {value} {
  expr {[string is double -strict $value] && abs($value) < 1e30}
}
proc format_slack {value} {
  expr {[timed $value] ? [format %.2f $value] : $value}
}

# Differences per session, group and check
set worst {}
set over {}
set origins {}
set counts {}
set summary {}
foreach {session reference_file view_file} $sessions {
  set reference [read_result $reference_file]
  set view [read_result $view_file]
  set reference_ports [dict get $reference ports]
  set view_ports [dict get $view ports]
  foreach port [dict keys $reference_ports] {
    if {![dict exists $view_ports $port]} {
      failure "$session: port $port is missing from $view_file"
    }
  }
  foreach port [dict keys $view_ports] {
    if {![dict exists $reference_ports $port]} {
      failure "$session: port $port of $view_file is not a port of the block"
    }
  }
  foreach port [dict keys $reference_ports] {
    set group [group_of $port]
    if {$group eq "" || ![dict exists $view_ports $port]} {
      continue
    }
    set compared 0
    foreach check {setup hold} {
      set flat [dict get $reference_ports $port $check]
      set model [dict get $view_ports $port $check]
      set timed [expr {[timed $flat] + [timed $model]}]
      if {$timed == 0} {
        continue
      }
      if {$timed == 1} {
        failure "$session: $check slack of $port is [format_slack $flat] ps in the block and [format_slack $model] ps in the view"
        continue
      }
      set compared 1
      set difference [expr {$model - $flat}]
      set key $session,$group,$check
      if {![dict exists $worst $key] || abs($difference) > abs([lindex [dict get $worst $key] 0])} {
        dict set worst $key [list $difference $port]
      }
      if {$difference > $optimistic} {
        dict lappend over $key [format "%+.2f ps at %s" $difference $port]
      } elseif {$difference < -$pessimistic} {
        dict lappend over $key [format "%+.2f ps at %s" $difference $port]
      }
    }
    if {$compared} {
      dict incr counts $session,$group
    }
  }
  foreach check {setup hold} {
    set flat [dict get $reference worst $check]
    set model [dict get $view worst $check]
    dict set summary $session $check [list $flat $model]
  }
  foreach {side result} [list [lindex [dict get {liberty {block model} sdc {project hand-off}} $kind] 0] $reference \
    [lindex [dict get {liberty {block model} sdc {project hand-off}} $kind] 1] $view] {
    dict for {clock entry} [dict get $result clocks] {
      dict lappend origins $session [format "%s %s: %s, early %.2f, late %.2f%s" $side $clock [dict get $entry pin] \
        [dict get $entry early] [dict get $entry late] \
        [expr {[dict get $entry mean] eq "unknown" ? "" : [format ", mean of the registers %.2f" [dict get $entry mean]]}]]
    }
  }
}

# Failures over the tolerance
dict for {key entries} $over {
  lassign [split $key ,] session group check
  failure [format "%s: %s %s slack of %d ports beyond the tolerance, the first %s" $session $group $check \
    [llength $entries] [lindex $entries 0]]
}
if {$kind eq "sdc"} {
  dict for {session checks} $summary {
    dict for {check values} $checks {
      lassign $values own handed
      if {$handed - $own > $optimistic || $own - $handed > $pessimistic} {
        failure [format "%s: worst %s slack %.2f ps with the hand-off constraints, %.2f ps with the project's" $session $check $handed $own]
      }
    }
  }
}

# Report
set session_names [lmap {session reference view} $sessions {set session}]
set lines {}
if {$kind eq "liberty"} {
  lappend lines "Liberty models against the flat block, mode func" ""
  lappend lines "Each port's slack through the model (a wrapper that instantiates it, timed with the hand-off"
  lappend lines "constraints, budgets counted from the flat block's register pin) less its slack in the flat block"
  lappend lines "on the final netlist and SPEF, in ps. Each entry is the largest difference in its group."
} else {
  lappend lines "Hand-off constraints against the project's own" ""
  lappend lines "Slack with each hand-off SDC less slack with the project's constraints, on the hand-off netlist"
  lappend lines "and SPEF of the corner, in ps. Each entry is the largest difference in its group."
}
lappend lines [format "Tolerance: at most %.1f ps more slack than %s and %.1f ps less, for %s." \
  $optimistic [dict get {liberty "in the block" sdc "with the project's constraints"} $kind] $pessimistic $tolerance_reason] ""
set header [format "%-10s" group]
foreach session $session_names {
  append header [format " %-26s %-26s" "$session setup" "$session hold"]
}
lappend lines $header
foreach group [concat [dict keys $groups] other] {
  set row [format "%-10s" $group]
  set any 0
  foreach session $session_names {
    foreach check {setup hold} {
      set key $session,$group,$check
      if {[dict exists $worst $key]} {
        lassign [dict get $worst $key] difference port
        append row [format " %+7.2f %-18s" $difference $port]
        set any 1
      } else {
        append row [format " %-26s" "   none timed"]
      }
    }
  }
  if {$any || $group in {tower_* track_* cand_* APB scan/test}} {
    lappend lines $row
  }
}
lappend lines "" "Ports with a path in both:"
foreach session $session_names {
  lappend lines "  $session: [join [lmap group [concat [dict keys $groups] other] {
    if {![dict exists $counts $session,$group]} continue
    string cat $group " " [dict get $counts $session,$group]
  }] {, }]"
}
if {[llength $left_out]} {
  lappend lines "" "Ports left out:"
  foreach {names reason} $left_out {
    lappend lines "  [join $names {, }]: $reason"
  }
}
lappend lines "" "Register pins that the port budgets count from (arrival in ps):"
dict for {session entries} $origins {
  foreach entry $entries {
    lappend lines "  $session $entry"
  }
}
lappend lines "" "Worst slack over the whole block (setup, hold), in ps:"
dict for {session checks} $summary {
  lassign [dict get $checks setup] setup_reference setup_view
  lassign [dict get $checks hold] hold_reference hold_view
  set labels [dict get {liberty {block model} sdc {project hand-off}} $kind]
  lappend lines [format "  %-12s %-8s %9.2f %9.2f   %-8s %9.2f %9.2f" $session [lindex $labels 0] \
    $setup_reference $hold_reference [lindex $labels 1] $setup_view $hold_view]
}
if {[llength $failures]} {
  lappend lines "" {*}$failures
}
lappend lines "" [expr {[llength $failures] ? "Result: [llength $failures] failures" : "Result: every port within the tolerance"}]

set out [open $report w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
exit [expr {[llength $failures] ? 1 : 0}]
