# A layout with LVT cells swapped for their SLVT twins until SLVT is 40% of the cells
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
set db [ord::get_db]
set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  lappend cells $inst
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
set wanted [expr {int(0.40 * [llength $cells])}]
foreach inst $cells {
  if {$slvt >= $wanted} {
    break
  }
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL twin]} {
    $inst swapMaster [$db findMaster $twin]
    incr slvt
  }
}
puts "slvt_over_limit: $slvt of [llength $cells] cells are SLVT"
write_def $::env(OUT)
