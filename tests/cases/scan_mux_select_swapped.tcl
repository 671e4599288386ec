# A copy of the ECO'd layout (DEF) or netlist (NETLIST) whose spare scan mux has A1 and B1 swapped
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform_dir/lef/$macro.lef
}
if {[info exists ::env(DEF)]} {
  read_def $::env(DEF)
} else {
  read_verilog $::env(NETLIST)
  link_design eg_finder
}

# The mux is the AO22 whose A1 is on the scan_en buffer tree and whose B1 is
# an inverter of that net
set block [ord::get_db_block]
set enable_nets {}
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  if {[dict exists $enable_nets $net]} {
    continue
  }
  dict set enable_nets $net 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      lappend nets [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}
set muxes {}
foreach inst [$block getInsts] {
  if {![regexp {^AO22x} [[$inst getMaster] getName]]} {
    continue
  }
  set select [[$inst findITerm A1] getNet]
  set inverse [[$inst findITerm B1] getNet]
  if {![dict exists $enable_nets $select] || $inverse eq "NULL"} {
    continue
  }
  set driver [$inverse getFirstOutput]
  if {$driver ne "NULL" && [regexp {^INV} [[[$driver getInst] getMaster] getName]]
      && [[[$driver getInst] findITerm A] getNet] eq $select} {
    lappend muxes $inst
  }
}
if {[llength $muxes] != 1} {
  error "scan_mux_select_swapped: [llength $muxes] AO22 cells select on scan_en and its inverse, not one"
}

set mux [lindex $muxes 0]
set select_pin [$mux findITerm A1]
set inverse_pin [$mux findITerm B1]
set select [$select_pin getNet]
set inverse [$inverse_pin getNet]
$select_pin disconnect
$inverse_pin disconnect
$select_pin connect $inverse
$inverse_pin connect $select
puts "scan_mux_select_swapped: [$mux getName] A1 on [$inverse getName], B1 on [$select getName]"

if {[info exists ::env(DEF)]} {
  write_def $::env(OUT)
} else {
  write_verilog $::env(OUT)
}
