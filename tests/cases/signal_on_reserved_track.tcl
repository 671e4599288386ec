# A routed layout with one signal net given a 2 um wire on a reserved M7 track,
# the one nearest the middle of the die, or with LAYER=M8 a wire above M7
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
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m7 [$tech findLayer M7]
set planted [$tech findLayer [expr {[info exists ::env(LAYER)] ? $::env(LAYER) : "M7"}]]

# Reserved track nearest the middle
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend reserved [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set reserved [lsort -integer $reserved]
if {[llength $reserved] < 3} {
  error "signal_on_reserved_track: [llength $reserved] M7 blockages"
}
set x [lindex $reserved [expr {[llength $reserved] / 2}]]

# First signal net with an M7 wire, extended from the height of that wire
set decoder [odb::dbWireDecoder]
set chosen ""
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] ne "SIGNAL" || $wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT && [$decoder getLayer] eq $m7} {
      set chosen $net
      set y [lindex [$decoder getPoint] 1]
      break
    }
  }
  if {$chosen ne ""} {
    break
  }
}
if {$chosen eq ""} {
  error "signal_on_reserved_track: no signal net is routed on M7"
}

set length [expr {2 * $dbu}]
set encoder [odb::dbWireEncoder]
$encoder append [$chosen getWire]
$encoder newPath $planted ROUTED
if {[$planted getDirection] eq "VERTICAL"} {
  $encoder addPoint $x $y
  $encoder addPoint $x [expr {$y + $length}]
} else {
  $encoder addPoint $x $y
  $encoder addPoint [expr {$x + $length}] $y
}
$encoder end

write_def $::env(OUT)
puts [format "signal_on_reserved_track: %s wire of %s at x %.3f y %.3f um" [$planted getName] [$chosen getName] \
  [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
