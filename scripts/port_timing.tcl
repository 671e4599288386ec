# Setup and hold slack at every port of the block or of its timing model, at one corner
set settings_dir [file join [file dirname [info script]] .. flow settings]
source $settings_dir/common.tcl
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

foreach name {CORNER NETLIST SDC RESULT} {
  if {![info exists ::env($name)]} {
    error "port_timing: $name is not set"
  }
}
set corner $::env(CORNER)
set model [expr {[info exists ::env(MODEL)] ? $::env(MODEL) : ""}]

# Libraries of the corner
set process [dict get {slow SS fast FF} $corner]
foreach flavour $vt_flavours {
  set vt [dict get {L LVT R RVT SL SLVT} $flavour]
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$version.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_lef $lef_dir/asap7_tech_1x_201209.lef

if {$model eq ""} {

  # The flat block
  foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
  }
  foreach flavour $vt_flavours {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $lef_dir/$master.lef
  }
  read_verilog $::env(NETLIST)
  link_design $design_top
} else {

  # A top with the model as its one cell, every port straight through, from
  # the ports of the block's netlist
  read_liberty $model
  read_lef $::env(LEF)
  set in [open $::env(NETLIST)]
  set declarations {}
  set names {}
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s*)?(\S+)\s*;} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
      break
    }
  }
  close $in
  set wrapper [file rootname $::env(RESULT)]_wrapper.v
  set out [open $wrapper w]
  puts $out "module ${design_top}_wrapper ([join $names {, }]);"
  puts $out [join $declarations \n]
  puts $out "  $design_top block ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
  puts $out "endmodule"
  close $out
  read_verilog $wrapper
  link_design ${design_top}_wrapper
}

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
}

# Constraints
# The model is timed with the hand-off constraints, each port delay counted
# from the arrival at the register pin that the flat block's constraints
# count from: its late arrival for -max, its early arrival for -min.
if {$model eq ""} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
} else {
  set in [open $::env(REFERENCE)]
  while {[gets $in line] >= 0} {
    if {[lindex $line 0] eq "clock"} {
      dict set arrivals [lindex $line 1] [dict create {*}[lrange $line 2 end]]
    }
  }
  close $in
  set in [open $::env(SDC)]
  set text [read $in]
  close $in
  set lines {}
  foreach line [split $text \n] {
    if {[string match current_design* $line] || [string match "*get_lib_cells*fakeregfile_*" $line]} {
      continue
    }
    # A delay without -min or -max, such as the resets' in function, holds for both.
    if {[regexp {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\S+)\}\] (-(min|max) )?(.*)$} $line \
      -> kind value clock - side rest]} {
      if {![regsub { -reference_pin \[get_pins \{[^\}]+\}\]} $rest {} rest]} {
        error "port_timing: a port delay without a reference pin: $line"
      }
      foreach edge [expr {$side eq "" ? {min max} : $side}] {
        set arrival [dict get $arrivals $clock [dict get {min early max late} $edge]]
        set shifted [expr {$kind eq "input" ? $value + $arrival : $value - $arrival}]
        set rest [regsub {^-add_delay } $rest {}]
        lappend lines [format "set_%s_delay %.4f -clock \[get_clocks {%s}\] -%s -add_delay %s" $kind $shifted $clock $edge $rest]
      }
      continue
    }
    lappend lines $line
  }
  set wrapper_sdc [file rootname $::env(RESULT)]_wrapper.sdc
  set out [open $wrapper_sdc w]
  puts $out [join $lines \n]
  close $out
  read_sdc $wrapper_sdc
}

# Results
set out [open $::env(RESULT) w]
puts $out "corner $corner"
if {$model eq ""} {

  # The register pin that each port budget counts from, read back from the
  # constraints as the timer holds them
  set written [file rootname $::env(RESULT)]_written.sdc
  write_sdc $written
  set in [open $written]
  set text [read $in]
  close $in
  foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    set pattern [string cat {-clock \[get_clocks \{} $clock {\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]}]
    if {![regexp -- $pattern $text -> pin]} {
      continue
    }
    sta::redirect_string_begin
    report_arrival -digits 4 [get_pins $pin]
    set report [sta::redirect_string_end]
    if {![regexp [string cat {\(} $clock { \^\) r ([-0-9.]+):([-0-9.]+)}] $report -> early late]} {
      error "port_timing: no rising arrival of $clock at $pin"
    }
    set mean [expr {[info commands mean_clock_arrival] eq "" ? "unknown" : [format %.4f [mean_clock_arrival $clock]]}]
    puts $out [format "clock %s pin {%s} early %.4f late %.4f mean %s" $clock $pin $early $late $mean]
  }
}
puts $out [format "worst setup %.4f hold %.4f" [sta::worst_slack -max] [sta::worst_slack -min]]

# A port whose net reaches no cell has no path. The timer still gives it a
# slack, from its input delay alone, which is written as INF.
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
  set object [get_ports $port]
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    puts $out [list port $port setup INF hold INF]
  } else {
    puts $out [list port $port setup [get_property $object slack_max] hold [get_property $object slack_min]]
  }
}
close $out
puts "port_timing: $corner, [llength [get_ports *]] ports, worst setup [format %.2f [sta::worst_slack -max]] ps, hold [format %.2f [sta::worst_slack -min]] ps"
