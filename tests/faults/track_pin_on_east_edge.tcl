# A placed layout with track_valid moved from the south edge to the east edge
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(DEF)

# North of the candidate pins, so that it overlaps none of them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set x [expr {[$die xMax] / double($dbu)}]
set y [expr {[$die yMax] / double($dbu) - 10.0}]
place_pin -pin_name track_valid -layer M4 -location [list $x $y] -force_to_die_boundary
puts "track_pin_on_east_edge: track_valid at x $x y $y"
write_def $::env(OUT)
