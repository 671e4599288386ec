# Wires of the functional ECO over the dimmed layout, whole die and the spare clusters
set platform_dir $::env(FLOW_HOME)/platforms/asap7
foreach name {DEF LOG IMAGE ZOOM_IMAGE} {
  if {![info exists ::env($name)]} {
    error "eco_picture: $name is not set"
  }
}
if {![gui::enabled]} {
  error "eco_picture: focusing on nets needs the GUI, so openroad must run with -gui"
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Nets routed again, as the ECO log lists them
set names {}
set log [open $::env(LOG)]
while {[gets $log line] >= 0} {
  regexp {^functional_eco: [0-9]+ nets routed again: (.*)$} $line -> names
}
close $log
if {![llength $names]} {
  error "eco_picture: $::env(LOG) lists no nets routed again"
}
set nets {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_picture: no net $name in $::env(DEF)"
  }
  lappend nets $net
}

# The grid, its pins and the M7 reservation would cover the cells, so they
# are taken out of this session's copy.
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}

# Views: the die, and the cells on the ECO's nets with 3 um around them
set die [$block getDieArea]
set die_area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set x_low [$die xMax]
set y_low [$die yMax]
set x_high 0
set y_high 0
foreach net $nets {
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x_low [expr {min($x_low, [$box xMin])}]
    set y_low [expr {min($y_low, [$box yMin])}]
    set x_high [expr {max($x_high, [$box xMax])}]
    set y_high [expr {max($y_high, [$box yMax])}]
  }
}
set margin [expr {3 * $dbu}]
set zoom_area [list [expr {max(0, $x_low - $margin) / double($dbu)}] [expr {max(0, $y_low - $margin) / double($dbu)}] \
  [expr {min([$die xMax], $x_high + $margin) / double($dbu)}] [expr {min([$die yMax], $y_high + $margin) / double($dbu)}]]
lassign $zoom_area x1 y1 x2 y2
puts [format "eco_picture: zoom on x %.1f to %.1f um, y %.1f to %.1f um" $x1 $x2 $y1 $y2]
set views [list $::env(IMAGE) $die_area 0.16 $::env(ZOOM_IMAGE) $zoom_area 0.05]

# The layout as it stands, then the ECO's nets and used spares alone on black
gui::set_display_controls "Misc/Instances/Names" visible false
foreach {image area resolution} $views {
  save_image -resolution $resolution -area $area [file rootname $image]_base.png
}
foreach net $nets {
  gui::focus_net $net
}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [string match eco_* [[$iterm getNet] getName]]} {
      gui::highlight_inst [$inst getName] 3
      break
    }
  }
}
foreach control {Instances/* Misc/Instances/* Tracks/*} {
  gui::set_display_controls $control visible false
}
foreach {image area resolution} $views {
  save_image -resolution $resolution -area $area [file rootname $image]_wires.png
}

# Dim the layout and lay the nets over it (ImageMagick). On the whole die a
# wire is under one pixel wide, so it is widened to three.
foreach {image area resolution} $views {
  set base [file rootname $image]_base.png
  set wires [file rootname $image]_wires.png
  set widen [expr {$image eq $::env(IMAGE) ? {-morphology Dilate Square:1} : {}}]
  exec convert $base -modulate 35,15 ( $wires {*}$widen -transparent black ) -composite -colors 64 PNG8:$image
  file delete $base $wires
  puts "eco_picture: $image, [file size $image] bytes"
}
