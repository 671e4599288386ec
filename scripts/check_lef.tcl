# The hand-off abstract against the final layout
set settings_dir [file join [file dirname [info script]] .. flow settings]
source $settings_dir/common.tcl
source $settings_dir/floorplan.tcl
set lef_dir $platform_dir/lef

foreach name {DEF LEF} {
  if {![info exists ::env($name)]} {
    error "check_lef: $name is not set"
  }
}

set failures 0
proc failure {message} {
  global failures
  if {[incr failures] <= 20} {
    puts "FAIL: $message"
  }
}

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $lef_dir/$master.lef
}
read_lef $::env(LEF)
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $design_top]
if {$master eq "NULL"} {
  error "check_lef: $::env(LEF) has no macro $design_top"
}
proc um {value} {
  global dbu
  format %.3f [expr {$value / double($dbu)}]
}
proc box_list {box} {
  list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc rect_text {rect} {
  join [lmap value $rect {um $value}]
}

# Spacing that a shape of the given width keeps from a neighbour over the
# given parallel run
proc spacing {layer width run} {
  if {[$layer hasV55SpacingRules]} {
    return [$layer findV55Spacing $width $run]
  }
  return [$layer getSpacing]
}

# Whether two rectangles on a layer stand apart by the layer's spacing for
# the wider of their widths
proc apart {layer a widths_a b widths_b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
  set dy [expr {max($by1 - $ay2, $ay1 - $by2)}]
  set width [expr {max($widths_a, $widths_b)}]
  if {$dx > 0 && $dy > 0} {
    return [expr {hypot($dx, $dy) >= [$layer getSpacing]}]
  } elseif {$dx > 0} {
    return [expr {$dx >= [spacing $layer $width [expr {-$dy}]]}]
  } elseif {$dy > 0} {
    return [expr {$dy >= [spacing $layer $width [expr {-$dx}]]}]
  }
  return 0
}
proc width {rect} {
  lassign $rect x1 y1 x2 y2
  expr {min($x2 - $x1, $y2 - $y1)}
}

# Die
set die [$block getDieArea]
set die_rect [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
lassign [$master getOrigin] origin_x origin_y
if {[$die xMin] != 0 || [$die yMin] != 0 || $origin_x != 0 || $origin_y != 0} {
  failure "the die starts at [um [$die xMin]] [um [$die yMin]] and the abstract at [um $origin_x] [um $origin_y], not at the origin"
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  failure "the abstract is [um [$master getWidth]] x [um [$master getHeight]] um, the die [um [$die dx]] x [um [$die dy]] um"
}
puts "lef: die [um [$die dx]] x [um [$die dy]] um, abstract [um [$master getWidth]] x [um [$master getHeight]] um"

# Obstructions by layer
set obstructions {}
foreach box [$master getObstructions] {
  set rect [lrange [box_list $box] 1 end]
  set rule [$box getDesignRuleWidth]
  dict lappend obstructions [[$box getTechLayer] getName] [list $rect [expr {$rule > 0 ? $rule : [width $rect]}] $rule]
}

# Ports, each with its layer, rectangle and edge
proc edge {rect} {
  global die
  lassign $rect x1 y1 x2 y2
  set edges {}
  foreach {side touches} [list west [expr {$x1 == [$die xMin]}] east [expr {$x2 == [$die xMax]}] \
    south [expr {$y1 == [$die yMin]}] north [expr {$y2 == [$die yMax]}]] {
    if {$touches} {
      lappend edges $side
    }
  }
  return [expr {[llength $edges] ? [join $edges +] : "inside"}]
}
set edge_counts {}
set pin_rects {}
set compared 0
set lef_names [lmap mterm [$master getMTerms] {$mterm getName}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    failure "port $name of the layout is missing from the abstract"
    continue
  }
  incr compared
  set def_shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend def_shapes [box_list $box]
    }
  }
  set lef_shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend lef_shapes [box_list $box]
    }
  }
  set def_shapes [lsort -unique $def_shapes]
  set lef_shapes [lsort -unique $lef_shapes]
  if {$def_shapes ne $lef_shapes} {
    set missing [lmap shape $def_shapes {if {$shape in $lef_shapes} continue; set shape}]
    set extra [lmap shape $lef_shapes {if {$shape in $def_shapes} continue; set shape}]
    failure "port $name differs: layout [llength $missing] shapes not in the abstract\
      ([join [lmap shape [lrange $missing 0 1] {string cat [lindex $shape 0] " " [rect_text [lrange $shape 1 end]]}] {, }]),\
      abstract [llength $extra] not in the layout\
      ([join [lmap shape [lrange $extra 0 1] {string cat [lindex $shape 0] " " [rect_text [lrange $shape 1 end]]}] {, }])"
  }
  if {[$bterm getIoType] ne [$mterm getIoType]} {
    failure "port $name is [$bterm getIoType] in the layout and [$mterm getIoType] in the abstract"
  }
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach shape $lef_shapes {
    set layer_name [lindex $shape 0]
    set rect [lrange $shape 1 end]
    dict lappend pin_rects $name $shape
    if {$supply} {
      continue
    }
    set side [edge $rect]
    dict incr edge_counts $side
    if {$side eq "inside"} {
      failure "port $name on $layer_name at [rect_text $rect] does not reach the die edge"
    }

    # The top level reaches a signal pin from the die edge on its own layer.
    set layer [$tech findLayer $layer_name]
    if {[dict exists $obstructions $layer_name]} {
      foreach obstruction [dict get $obstructions $layer_name] {
        lassign $obstruction other other_width
        if {![apart $layer $rect [width $rect] $other $other_width]} {
          failure "port $name on $layer_name at [rect_text $rect] is within the spacing of an obstruction at [rect_text $other]"
          break
        }
      }
    }
  }
}
foreach name $lef_names {
  if {[$block findBTerm $name] eq "NULL"} {
    failure "port $name of the abstract is not in the layout"
  }
}
puts "lef: $compared ports compared in layer, rectangle and direction; signal pins by edge: [join [lmap {side count} $edge_counts {string cat "$side $count"}] {, }]"

# Metal of the layout by layer
# Wires and vias of signal and supply nets; no cell or macro of the layout
# has metal on the layers checked here.
set checked_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= [[$tech findLayer $reserved_layer] getRoutingLevel]} {
    lappend checked_layers [$layer getName]
  }
}
set near_pin_layers [lsort -unique [lmap {name shapes} $pin_rects {lindex $shapes 0 0}]]
set kept_layers [lsort -unique [concat $checked_layers $near_pin_layers]]
foreach inst [$block getInsts] {
  set used([[$inst getMaster] getName]) [$inst getMaster]
}
foreach {name cell} [array get used] {
  set shapes [$cell getObstructions]
  foreach mterm [$cell getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend shapes {*}[$mpin getGeometry]
    }
  }
  foreach box $shapes {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $checked_layers} {
      error "check_lef: cell $name has metal on [[$box getTechLayer] getName], which this check does not read"
    }
  }
}

set metal {}
proc keep {net layer rect} {
  global metal kept_layers
  if {$layer in $kept_layers} {
    dict lappend metal $layer [list $net $rect]
  }
}
proc keep_via {net via x y} {
  foreach box [$via getBoxes] {
    set layer [[$box getTechLayer] getName]
    keep $net $layer [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
  }
}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set name [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          keep_via $name $via $x $y
        } else {
          keep $name [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        keep_via $name $via $x $y
      } else {
        keep $name [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Rectangles bucketed by x, for the search of neighbours
set bucket [expr {$dbu}]
proc index {items position} {
  global bucket
  set found {}
  foreach item $items {
    lassign [lindex $item $position] x1 y1 x2 y2
    for {set column [expr {$x1 / $bucket}]} {$column <= $x2 / $bucket} {incr column} {
      dict lappend found $column $item
    }
  }
  return $found
}
proc near {found rect reach} {
  global bucket
  lassign $rect x1 y1 x2 y2
  set items {}
  for {set column [expr {($x1 - $reach) / $bucket}]} {$column <= ($x2 + $reach) / $bucket} {incr column} {
    if {[dict exists $found $column]} {
      lappend items {*}[dict get $found $column]
    }
  }
  lsort -unique $items
}

# Signal pins
# The covers near a pin state the layer's minimum width for their spacing,
# which holds where the layout's own metal there is no wider.
foreach {name shapes} $pin_rects {
  foreach shape $shapes {
    lassign $shape layer_name x1 y1 x2 y2
    if {![dict exists $obstructions $layer_name] || ![dict exists $metal $layer_name]} {
      continue
    }
    set rules [lmap item [dict get $obstructions $layer_name] {lindex $item 2}]
    set rule [tcl::mathfunc::max {*}$rules]
    if {$rule <= 0} {
      continue
    }
    set layer [$tech findLayer $layer_name]
    set reach [expr {[spacing $layer [expr {10 * $rule}] [$die dx]] + [$layer getSpacing]}]
    if {![info exists metal_index($layer_name)]} {
      set metal_index($layer_name) [index [dict get $metal $layer_name] 1]
    }
    foreach item [near $metal_index($layer_name) [list $x1 $y1 $x2 $y2] $reach] {
      lassign $item net rect
      lassign $rect rx1 ry1 rx2 ry2
      if {$rx2 < $x1 - $reach || $rx1 > $x2 + $reach || $ry2 < $y1 - $reach || $ry1 > $y2 + $reach} {
        continue
      }
      if {[width $rect] > $rule} {
        failure "metal of $net at [rect_text $rect] on $layer_name beside port $name is wider than the cover's [um $rule] um"
      }
    }
  }
}

# Reserved tracks
# Each stands for a wire of the track's width over the whole die, kept apart
# at the layer's spacing from the obstructions and from the layout's metal.
set layer [$tech findLayer $reserved_layer]
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $layer && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    lappend reserved [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set tracks [llength [[$block findTrackGrid $layer] getGridX]]
puts "lef: [llength $reserved] reserved $reserved_layer tracks of $tracks in the layout"
if {[llength $reserved] < $tracks / 3} {
  failure "only [llength $reserved] of the $tracks $reserved_layer tracks are reserved in the layout, under a third"
}
set reach [expr {[spacing $layer [$die dx] [$die dy]] + [$layer getSpacing]}]
set cover_index [index [expr {[dict exists $obstructions $reserved_layer] ? [dict get $obstructions $reserved_layer] : {}}] 0]
set metal_index($reserved_layer) [index [expr {[dict exists $metal $reserved_layer] ? [dict get $metal $reserved_layer] : {}}] 1]
set closed 0
set crossed 0
foreach track $reserved {
  set track_width [width $track]
  foreach item [near $cover_index $track $reach] {
    lassign $item rect rule_width
    if {![apart $layer $track $track_width $rect $rule_width]} {
      if {[incr closed] <= 5} {
        failure "reserved $reserved_layer track at x [um [expr {([lindex $track 0] + [lindex $track 2]) / 2}]] is within the spacing of an obstruction at [rect_text $rect]"
      }
    }
  }
  foreach item [near $metal_index($reserved_layer) $track $reach] {
    lassign $item net rect
    if {![apart $layer $track $track_width $rect [width $rect]]} {
      if {[incr crossed] <= 5} {
        failure "reserved $reserved_layer track at x [um [expr {([lindex $track 0] + [lindex $track 2]) / 2}]] is within the spacing of $net at [rect_text $rect]"
      }
    }
  }
}
puts "lef: $closed reserved tracks within the spacing of an obstruction, $crossed within the spacing of the layout's metal"

# Metal of the layout on the upper layers
# Every shape lies under the obstructions or inside a pin of its own net. An
# obstruction that states a width for its spacing covers nothing wider.
proc subtract {rect hole} {
  lassign $rect x1 y1 x2 y2
  lassign $hole hx1 hy1 hx2 hy2
  if {$hx1 >= $x2 || $hx2 <= $x1 || $hy1 >= $y2 || $hy2 <= $y1} {
    return [list $rect]
  }
  set pieces [list [list $x1 $y1 $hx1 $y2] [list $hx2 $y1 $x2 $y2] \
    [list [expr {max($x1, $hx1)}] $y1 [expr {min($x2, $hx2)}] $hy1] \
    [list [expr {max($x1, $hx1)}] $hy2 [expr {min($x2, $hx2)}] $y2]]
  lmap piece $pieces {
    lassign $piece px1 py1 px2 py2
    if {$px2 <= $px1 || $py2 <= $py1} continue
    set piece
  }
}
foreach layer_name $checked_layers {
  if {![dict exists $metal $layer_name]} {
    continue
  }
  set covers [index [expr {[dict exists $obstructions $layer_name] ? [dict get $obstructions $layer_name] : {}}] 0]
  set pins {}
  foreach {name shapes} $pin_rects {
    foreach shape $shapes {
      if {[lindex $shape 0] eq $layer_name} {
        dict lappend pins $name [lrange $shape 1 end]
      }
    }
  }
  set open 0
  set wide 0
  set count 0
  foreach item [dict get $metal $layer_name] {
    lassign $item net rect
    incr count
    set left [list $rect]
    foreach cover [near $covers $rect 0] {
      lassign $cover hole rule_width rule
      if {[subtract $rect $hole] eq [list $rect]} {
        continue
      }
      if {$rule > 0 && [width $rect] > $rule && [incr wide] <= 5} {
        failure "metal of $net at [rect_text $rect] on $layer_name is wider than its obstruction's [um $rule] um"
      }
      set left [concat {*}[lmap piece $left {subtract $piece $hole}]]
    }
    if {[dict exists $pins $net]} {
      foreach hole [dict get $pins $net] {
        set left [concat {*}[lmap piece $left {subtract $piece $hole}]]
      }
    }
    if {[llength $left]} {
      if {[incr open] <= 5} {
        failure "metal of $net at [rect_text [lindex $left 0]] on $layer_name is neither under an obstruction nor a pin"
      }
    }
  }
  puts "lef: $layer_name, $count shapes of the layout, $open open, $wide wider than their obstruction"
}

if {$failures} {
  puts "check_lef: $failures failures in $::env(LEF) against $::env(DEF)"
  exit 1
}
puts "check_lef: $::env(LEF) matches $::env(DEF)"
