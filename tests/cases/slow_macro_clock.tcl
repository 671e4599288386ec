# A clock tree layout with eight more buffers in front of bank 0's clock pins
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set macro [$block findInst u_bank_0.u_sram.u_macro]

set pins [list [$macro findITerm rclk] [$macro findITerm wclk]]
set net [[lindex $pins 0] getNet]
lassign [[lindex $pins 0] getAvgXY] found x y
for {set index 0} {$index < 8} {incr index} {
  set buffer [odb::dbInst_create $block $buffer_master "slow_macro_clock_buffer_$index"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "slow_macro_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
}
foreach pin $pins {
  $pin disconnect
  $pin connect $net
}
puts "slow_macro_clock: [$macro getName] clocked through 8 more buffers"
write_def $::env(OUT)
