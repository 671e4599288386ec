# Worst setup path of each group of the cluster test, the read path, the
# clock gates and the ports, at the slow corner, on a placed or clock-tree
# database with wires estimated from placement, or on a routed one with the
# parasitics that SPEF names. The global route stage's own report gives its
# figures: estimates from its saved guides read up to 18 ps below the stage's
# at the same endpoint.
set flow_dir [file join [file dirname [info script]] .. flow]
foreach name {ODB REPORT STAGE} {
  if {![info exists ::env($name)]} {
    error "trial_paths: $name is not set"
  }
}
set design_db $::env(ODB)
set stage $::env(STAGE)
source $flow_dir/setup.tcl
source $flow_dir/settings/cts.tcl
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set wires "extracted wires"
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set wires "wires from placement"
}
# The port budgets count from the mean clock arrival, which the constraints
# take when they are read, so they are read again once the wires are known.
set ::clock_tree_built [expr {$stage ne "place"}]
read_sdc $::env(FUNC_SDC)

# Endpoint cells of the cluster test, by register name
proc test_cells {pattern} {
  set cells {}
  foreach cell [get_cells g_engine*.u_test.*] {
    if {[regexp $pattern [get_full_name $cell]]} {
      lappend cells $cell
    }
  }
  return $cells
}

set macro_filter [join [lmap master $macro_masters {string cat "ref_name == $master"}] " || "]
set macros [get_cells -filter $macro_filter *]
# The grant cycle ends at the banks' read address, not at the track store's.
set bank_macros [get_cells -filter $macro_filter u_bank_*]
set groups [list \
  "read: grant and address" {} [get_pins -of_objects $bank_macros -filter "name =~ raddr_in* || name =~ ren_in"] \
  "read: macro read" $macros [get_cells u_bank_*.rdata_q*] \
  "read: crossbar" [get_cells u_bank_*.rdata_q*] [get_cells u_read_crossbar.port_data*] \
  "gather: tower sums" {} [get_cells g_engine*.u_gather.sum_*] \
  "test: E/p and shape products" {} [test_cells {\.u_test\.s1_(ep_low|ep_high|shape)\[}] \
  "test: threshold compares" {} [test_cells {\.u_test\.s2_}] \
  "test: divider stage 0" {} [test_cells {\.u_test\.stage_(remainder|quotient)\[1\]\[}] \
  "test: divider stage 1" {} [test_cells {\.u_test\.stage_(remainder|quotient)\[2\]\[}] \
  "test: divider stage 2" {} [test_cells {\.u_test\.stage_(remainder|quotient)\[3\]\[}] \
  "test: divider stage 3" {} [test_cells {\.u_test\.stage_(remainder|quotient)\[4\]\[}] \
  "test: divider stage 4" {} [test_cells {\.u_test\.stage_(remainder|quotient)\[5\]\[}] \
  "test: divider stage 5" {} [test_cells {\.u_test\.res\[(1[4-9]|2[0-5])\]}] \
  "clock gate enables" {} [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == ENA"] \
  "ports: tower inputs" [get_ports tower_*] {} \
  "ports: track inputs" [get_ports track_*] {} \
  "ports: candidate outputs" {} [get_ports cand_*] \
  "ports: APB inputs" [get_ports {psel penable pwrite paddr* pwdata*}] {} \
  "ports: APB outputs" {} [get_ports {prdata* pready pslverr}]]

set out [open $::env(REPORT) w]
puts $out "Worst setup path by group, func mode, slow corner, $stage, $wires"
puts $out "Database $::env(ODB), constraints $::env(FUNC_SDC)"
puts $out ""
puts $out [format "%-32s %9s  %s" group "slack ps" "start -> end"]
set failed 0
foreach {group from to} $groups {
  set arguments [list -path_delay max -corner slow]
  if {[llength $from]} {
    lappend arguments -from $from
  }
  if {[llength $to]} {
    lappend arguments -to $to
  }
  if {[llength $from] == 0 && [llength $to] == 0} {
    puts $out [format "%-32s %9s  no start or end found" $group FAIL]
    incr failed
    continue
  }
  set paths [find_timing_paths {*}$arguments]
  if {[llength $paths] == 0} {
    puts $out [format "%-32s %9s  no path found" $group FAIL]
    incr failed
    continue
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $out [format "%-32s %9.1f  %s -> %s" $group [get_property $path slack] $start $end]
}
puts $out ""
puts $out [format "worst setup slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
close $out
if {$failed} {
  error "trial_paths: $failed groups without a path"
}
