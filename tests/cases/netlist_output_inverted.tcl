# A hand-off netlist whose cand_valid output buffer is an inverter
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

set net [[[ord::get_db_block] findBTerm cand_valid] getNet]
set driver ""
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}
if {$driver eq "" || [[$driver getMaster] findMTerm A] eq "NULL"} {
  error "netlist_output_inverted: cand_valid is not driven by a cell with input A"
}
set inverter [[ord::get_db] findMaster INVx1_ASAP7_75t_L]
puts "netlist_output_inverted: [$driver getName] ([[$driver getMaster] getName]) becomes INVx1_ASAP7_75t_L"
$driver swapMaster $inverter
write_verilog $::env(OUT)
