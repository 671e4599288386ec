# A routed layout whose spare cells and their tie nets were taken out, as if it had been built without them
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
set removed 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_} [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net [$block getNets] {
  if {[regexp {^spare_\d+_low$} [$net getName]]} {
    odb::dbNet_destroy $net
  }
}
write_def $::env(OUT)
puts "spares_removed: $removed spare cells taken out of $::env(DEF)"
