# Worst setup paths of each cycle of the read path, slow corner, final layout
set settings_dir [file join [file dirname [info script]] .. flow settings]
source $settings_dir/common.tcl
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
foreach name {DEF SPEF REPORT} {
  if {![info exists ::env($name)]} {
    error "read_path: $name is not set"
  }
}

# Slow corner
foreach flavour $vt_flavours {
  set vt [dict get {L LVT R RVT SL SLVT} $flavour]
  foreach group {AO INVBUF OA SIMPLE} {
    set version [dict get {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} $group]
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_$version.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $lef_dir/$master.lef
}
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : [file join [file dirname [info script]] .. constraints func.sdc]}]
read_spef $::env(SPEF)

# The banks' register file is the level's last master.
set bank_master [lindex $macro_masters end]

# Cycles of the read path, and the cluster test after it
# Each entry gives the cycle, where its paths start and where they end.
set cycles [list \
  "grant and address" {} [get_pins -of_objects [get_cells -filter "ref_name == $bank_master" *] -filter "name =~ raddr_in* || name =~ ren_in"] \
  "macro read" [get_cells -filter "ref_name == $bank_master" *] [get_cells u_bank_*.rdata_q*] \
  "crossbar" [get_cells u_bank_*.rdata_q*] [get_cells u_read_crossbar.port_data*] \
  "cluster test" [get_cells g_engine*.u_test.*] [get_cells g_engine*.u_test.*]]

set out [open $::env(REPORT) w]
puts $out "Worst setup paths by cycle of the read path, func mode, slow corner (make read-paths)"
puts $out "Layout $::env(DEF), parasitics $::env(SPEF)"
foreach {cycle from to} $cycles {
  if {[llength $to] == 0} {
    error "read_path: no endpoints for the $cycle cycle"
  }
  set arguments [list -path_delay max -group_path_count 3 -format end -to $to]
  if {[llength $from]} {
    lappend arguments -from $from
  }
  puts $out ""
  puts $out "Cycle: $cycle"
  sta::redirect_string_begin
  report_checks {*}$arguments
  puts $out [sta::redirect_string_end]
}
close $out
