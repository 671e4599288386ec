# A routed netlist whose scan enable branch to the first flop of chain 7 is cut and tied low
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

# First flop of chain 7, through the buffers after the port
set block [ord::get_db_block]
set flop ""
set nets [list [[$block findBTerm "scan_in\[7\]"] getNet]]
while {$flop eq "" && [llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      set flop $inst
    } elseif {$pin eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
if {$flop eq ""} {
  error "scan_enable_branch_cut: scan_in\[7\] reaches no flop"
}

# The buffer that drives its scan enable
set branch [[$flop findITerm SE] getNet]
set buffer ""
foreach iterm [$branch getITerms] {
  if {[$iterm isOutputSignal]} {
    set buffer [$iterm getInst]
  }
}
if {$buffer eq "" || ![regexp {^BUF} [[$buffer getMaster] getName]]} {
  error "scan_enable_branch_cut: the scan enable of [$flop getName] comes from no buffer"
}
set sinks 0
foreach iterm [$branch getITerms] {
  if {[[$iterm getMTerm] getName] eq "SE"} {
    incr sinks
  }
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_enable_branch_cut_tie]
set tied [odb::dbNet_create $block scan_enable_branch_cut]
[$tie findITerm L] connect $tied
[$buffer findITerm A] disconnect
[$buffer findITerm A] connect $tied
puts "scan_enable_branch_cut: [$buffer getName] tied low, $sinks scan enables behind it, first flop of chain 7 [$flop getName]"
write_verilog $::env(OUT)
