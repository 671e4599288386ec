# A netlist whose first flop on chain 4 has its scan enable tied low
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform_dir/lef/$macro.lef
}
read_verilog $::env(NETLIST)
link_design eg_finder

set block [ord::get_db_block]
set flop ""
set nets [list [[$block findBTerm "scan_in\[4\]"] getNet]]
while {$flop eq "" && [llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      set flop [$iterm getInst]
    } elseif {$pin eq "A" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend nets [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}
if {$flop eq ""} {
  error "scan_enable_cut: scan_in\[4\] reaches no flop"
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_enable_cut_tie]
set net [odb::dbNet_create $block scan_enable_cut]
[$tie findITerm L] connect $net
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $net
puts "scan_enable_cut: [$flop getName] has SE tied low"
write_verilog $::env(OUT)
