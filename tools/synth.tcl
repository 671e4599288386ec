# Synthesis of eg_finder at the slow corner
# gatesyn tools/synth.tcl OUT_DIR [-DNAME=VALUE ..] [NAME=VALUE ..] RTL_FILES..
# SYNTH_SDC names the functional constraints, constraints/func.sdc by default.

set out [lindex $argv 0]
set defines {}
set parameters {}
set sources {}
foreach word [lrange $argv 1 end] {
  if {[regexp {^-D(\w+=.+)$} $word -> define]} {
    lappend defines $define
  } elseif {[regexp {^(\w+)=(.+)$} $word -> name value]} {
    lappend parameters $name $value
  } else {
    lappend sources $word
  }
}
file mkdir $out
set_thread_count 8

# Libraries
# LVT comes first, so it sets the units and gives the flops and clock buffers.
# SLVT is allowed for late paths within the specification's share.
# The RVT sequential view is read only for the clock gate that the RTL instantiates.
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set libraries {}
foreach flavour {LVT SLVT} {
  lappend libraries $nldm/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
  lappend libraries $nldm/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
  lappend libraries $nldm/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
  lappend libraries $nldm/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
  lappend libraries $nldm/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
lappend libraries $nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
lappend libraries $nldm/fakeregfile_64x64.lib
# The eight-bank derivative's tower banks are the 128-word register file.
set eight_banks [expr {[lsearch -glob $defines EG_TOWER_BANKS=*] >= 0}]
if {$eight_banks} {
  lappend libraries $nldm/fakeregfile_128x64.lib
}
foreach library $libraries {
  read_liberty $library
}
# Equivalence checking reads the same list.
set listing [open $out/synth_libraries.txt w]
puts $listing [join $libraries \n]
close $listing

# Cells
# The smallest cells crowd the router, as in the platform's own list. Scan flops
# come with scan insertion and clock gates only from the RTL. Every flop must have
# an SDFH twin for that swap, so only DFFHQN stays, beside the DFFASRHQN that the
# reset synchronizers need (the only asynchronous reset in the RTL).
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFL* DFF*_ASAP7_75t_SL *_ASAP7_75t_R}

# Wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
if {$eight_banks} {
  read_lef $platform/lef/fakeregfile_128x64.lef
}
flow_source $platform/setRC.tcl

# Design
set rtl_options {}
foreach define $defines {
  lappend rtl_options -define $define
}
foreach {name value} $parameters {
  lappend rtl_options -parameter $name=$value
}
read_rtl -top eg_finder {*}$rtl_options {*}$sources
set_reset_inputs {rst_n presetn}

# Registers stay as written, with their names and polarity, for equivalence
# checking and for the check of the netlist against the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
set constraints constraints/func.sdc
if {[info exists ::env(SYNTH_SDC)]} {
  set constraints $::env(SYNTH_SDC)
}
read_sdc -read_dir /opt/signoff $constraints
# The port budgets count from the mean clock arrival at the registers, so the
# tree's depth must not be charged to outputs or credited to inputs.
set_clock_latency 0 [all_clocks]
# The cell inside every clock_gate stays, also where its enable is constant.
set_dont_touch [get_cells -hierarchical *u_icg]

# Build
synthesize -stages $out/synth_stages

# Results
write_netlist $out/synth.v
write_register_record $out/synth_registers.tsv
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt

# Threshold mix
set counts [dict create L 0 SL 0 R 0 macro 0]
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [get_property $cell ref_name] -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts macro
  }
}
set total [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
set report [open $out/synth_vt.txt w]
puts $report "cells $total"
dict for {flavour count} $counts {
  puts $report [format "%-6s %7d %6.2f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
}
close $report
