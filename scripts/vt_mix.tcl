# Threshold mix and utilization of a placed or routed layout
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(DEF)

# Target of the specification
set slvt_limit 32.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# Cells by threshold, without fill and decap, and the taps and macros apart
set counts [dict create L 0 SL 0 R 0]
set areas [dict create L 0.0 SL 0.0 R 0.0]
set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name] || [string match CORE_SPACER [$master getType]]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavour]} {
    puts "FAIL: cell [$inst getName] of $name has no threshold flavour"
    incr failures
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  dict incr counts $flavour
  dict set areas $flavour [expr {[dict get $areas $flavour] + $area}]
}
if {$cells == 0} {
  puts "FAIL: no standard cells in $::env(DEF)"
  exit 1
}

puts "vt_mix: $::env(DEF)"
foreach flavour {L SL R} {
  puts [format "vt_mix: %-4s %6d cells %6.2f%%, %8.1f um2 %6.2f%%" [dict get {L LVT SL SLVT R RVT} $flavour] \
    [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $cells}] \
    [dict get $areas $flavour] [expr {100.0 * [dict get $areas $flavour] / $cell_area}]]
}
set slvt_share [expr {100.0 * [dict get $counts SL] / $cells}]
if {$slvt_share > $slvt_limit} {
  puts [format "FAIL: SLVT is %.2f%% of the cells, over %.0f%%" $slvt_share $slvt_limit]
  incr failures
}

# Utilization, counted as sign-off counts it
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts [format "vt_mix: utilization %.2f%% (cells %.1f, taps %.1f, macros %.1f um2 in a core of %.1f um2)" \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}] $cell_area $tap_area $macro_area $core_area]

if {$failures} {
  exit 1
}
puts [format "vt_mix: SLVT %.2f%% of %d cells, within %.0f%%" $slvt_share $cells $slvt_limit]
