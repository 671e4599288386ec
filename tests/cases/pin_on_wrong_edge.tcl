# A placed layout with cand_valid moved from the east edge to the west edge
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(DEF)

set die [[ord::get_db_block] getDieArea]
set middle [expr {[$die dy] / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
place_pin -pin_name cand_valid -layer M4 -location [list 0 $middle] -force_to_die_boundary
write_def $::env(OUT)
