# Floorplan and scan targets, checked on a floorplan or placed DEF
set settings_dir [file join [file dirname [info script]] .. flow settings]
foreach stage {common floorplan place scan} {
  source $settings_dir/$stage.tcl
}

# Targets of the specification
set target_die_area 18100
set target_aspect 1.5
set target_channel 5.4
set target_top_signal_layer M7
set target_reserved_share [expr {1.0 / 3}]
set target_chains 8
set target_edges {
  west {tower_*}
  south {track_* psel penable pwrite paddr* pwdata* prdata* pready pslverr pclk presetn clk rst_n}
  east {cand_*}
  north {test_mode scan_en scan_in* scan_out*}
}
set target_chain_clocks {clk clk clk clk clk clk clk pclk}
set target_spare_reach 25.0
set target_banks 16
# The eight-bank derivative's die is the outline fixed at its RTL freeze.
if {[info exists ::env(LAYOUT_VARIANT)] && $::env(LAYOUT_VARIANT) eq "b8"} {
  set target_die_area 16236
  set target_banks 8
}

set violations 0
proc violation {message} {
  global violations
  puts "VIOLATION: $message"
  incr violations
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}
set tolerance [expr {round(0.05 * $dbu)}]

# Settings against the targets
lassign $core_size width height
set settings_die_area [expr {($width + 2 * $core_margin) * ($height + 2 * $core_margin)}]
if {$settings_die_area > $target_die_area} {
  violation [format "core_size {%s} with the %.2f um margin gives a die of %.0f um2, over the %d um2 target" \
    $core_size $core_margin $settings_die_area $target_die_area]
}
if {$pin_channel < $target_channel} {
  violation "pin_channel is $pin_channel um, under $target_channel um"
}
if {$reserved_track_step != 3} {
  violation "reserved_track_step is $reserved_track_step, not every third track"
}
if {$scan_clocks ne $target_chain_clocks} {
  violation "scan_clocks is {$scan_clocks}, not {$target_chain_clocks}"
}
set top_number [[$tech findLayer $target_top_signal_layer] getRoutingLevel]
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
  foreach layer [split $range -] {
    if {[[$tech findLayer $layer] getRoutingLevel] > $top_number} {
      violation "$kind routing reaches $layer, above $target_top_signal_layer"
    }
  }
}
foreach {edge patterns} $target_edges {
  if {[lsort [set pins_$edge]] ne [lsort $patterns]} {
    violation "pins_$edge is {[set pins_$edge]}, not {$patterns}"
  }
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, aspect %.3f" \
  [um [$die dx]] [um [$die dy]] $core_width $core_height $aspect]
if {abs($aspect - $target_aspect) > 0.01 * $target_aspect} {
  violation [format "core aspect %.3f is not %.1f" $aspect $target_aspect]
}
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
puts [format "outline: die area %.0f um2, at most %d um2" $die_area $target_die_area]
if {$die_area > $target_die_area} {
  violation [format "die of %.0f um2 is over the %d um2 target" $die_area $target_die_area]
}
if {abs($core_width - $width) > 0.3 || abs($core_height - $height) > 0.3} {
  violation [format "core %.3f x %.3f um is not the frozen %s" $core_width $core_height $core_size]
}

# Cells by kind
set macros {}
set cells {}
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
    if {[$inst isPlaced]} {
      incr placed
    }
  }
}
set core_area [expr {$core_width * $core_height}]
set stage [expr {$placed > [llength $cells] / 2 ? "placed" : "floorplan"}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "utilization: %s, %d cells %.1f um2, macros %.1f um2, taps %.1f um2: %.2f%% without taps, %.2f%% with them" \
  $stage [llength $cells] $cell_area $macro_area $tap_area [expr {100 * $utilization}] \
  [expr {100 * ($cell_area + $macro_area + $tap_area) / $core_area}]]

# Macros
set banks {}
set track_store {}
foreach inst $macros {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    violation "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[regexp $bank_pattern $name -> bank]} {
    if {[dict exists $banks $bank]} {
      violation "bank $bank has two macros"
    }
    dict set banks $bank $inst
  } elseif {[regexp $track_store_pattern $name]} {
    lappend track_store $inst
  } else {
    violation "macro $name is neither a bank nor the track store"
  }
}
if {[dict size $banks] != $target_banks || [llength $track_store] != 1} {
  violation "[dict size $banks] banks and [llength $track_store] track stores, not $target_banks and 1"
}
set north_edge [$core yMax]
set south_edge [$core yMin]
foreach bank [lsort -integer [dict keys $banks]] {
  set inst [dict get $banks $bank]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set column [expr {$bank % $bank_columns}]
  if {$bank < $bank_columns} {
    if {$orient ne "R0"} {
      violation "bank $bank is $orient, the north row is R0"
    }
    if {abs([$box yMax] - $north_edge) > $tolerance} {
      violation "bank $bank is not flush with the north edge of the core"
    }
  } else {
    if {$orient ne "MX"} {
      violation "bank $bank is $orient, the south row is MX"
    }
    if {abs([$box yMin] - $south_edge) > $tolerance} {
      violation "bank $bank is not flush with the south edge of the core"
    }
    set partner [[dict get $banks [expr {$bank - $bank_columns}]] getBBox]
    if {abs([$partner xMin] - [$box xMin]) > $tolerance} {
      violation "banks $bank and [expr {$bank - $bank_columns}] do not share column $column"
    }
  }
  if {$column > 0} {
    set west [[dict get $banks [expr {$bank - 1}]] getBBox]
    if {[$west xMin] >= [$box xMin]} {
      violation "bank $bank is not east of bank [expr {$bank - 1}]"
    }
  }

  # Where the settings step the columns, each bank's pins stand where bank
  # 0's do against the vertical tracks.
  if {[info exists column_pitch_step]} {
    set offset [expr {[$box xMin] - [[[dict get $banks 0] getBBox] xMin]}]
    set step [expr {round($column_pitch_step * $dbu)}]
    if {$offset % $step != 0} {
      violation [format "bank %d is %.3f um east of bank 0, not a multiple of the %.3f um column step" \
        $bank [um $offset] $column_pitch_step]
    }
  }
}
foreach inst $track_store {
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MX}} {
    violation "track store is [$inst getOrient], its pins must stay on the west edge"
  }
  if {abs([$box yMin] - $south_edge) > $tolerance} {
    violation "track store is not on the south edge"
  }
  dict for {bank other} $banks {
    if {[$box xMin] <= [[$other getBBox] xMax]} {
      violation "track store is not east of bank $bank"
    }
  }
}

# Keep-outs
# Each macro needs its pin channel to the west free of macros, and its halo
# free of cells. The channel's rows take cells.
set channel [expr {round($target_channel * $dbu)}]
set halo [expr {round($macro_halo * $dbu) - $tolerance}]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    violation "macro [$inst getName] leaves the core"
  }
  set west [expr {[$box xMin] - $channel}]
  if {$west < [$core xMin] - $tolerance} {
    violation "macro [$inst getName] has [format %.2f [um [expr {[$box xMin] - [$core xMin]}]]] um to the core edge, under the pin channel"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMax] > $west && [$other_box xMin] < [$box xMax] && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
      violation "macro [$other getName] is within the pin channel or outline of [$inst getName]"
    }
  }
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set intruders 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      if {[incr intruders] <= 10} {
        violation "cell [$inst getName] is inside the keep-out of $name"
      }
    }
  }
}
if {$intruders > 10} {
  violation "[expr {$intruders - 10}] more cells inside keep-outs"
}

# Rows
# A row piece shorter than the tap rule's reach beside a macro gets no tap.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box dx]] < $tap_row_min_width} {
    violation [format "row %s is %.2f um long, under %.0f um" [$row getName] [um [$box dx]] $tap_row_min_width]
  }
}

# Pins by edge
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set edge ""
  foreach {side patterns} $target_edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set edge $side
      }
    }
  }
  if {$edge eq ""} {
    violation "port $name has no edge in the specification"
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    violation "port $name has no pin"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_number} {
        violation "port $name is on [[$box getTechLayer] getName], above $target_top_signal_layer"
      }
      set on_edge [dict create \
        west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
        south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}]]
      if {![dict get $on_edge $edge]} {
        violation "port $name is not on the $edge edge"
      }
    }
  }
}

# Reserved tracks
set layer [$tech findLayer $reserved_layer]
set track_x [[$block findTrackGrid $layer] getGridX]
set half_width [expr {[$layer getWidth] / 2}]
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $layer} {
    continue
  }
  if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
    violation "a $reserved_layer blockage at x [um [$box xMin]] does not span the die"
  }
  set covered {}
  foreach x $track_x {
    if {$x - $half_width >= [$box xMin] && $x + $half_width <= [$box xMax]} {
      lappend covered [lsearch -exact $track_x $x]
    }
  }
  if {[llength $covered] != 1} {
    violation "a $reserved_layer blockage at x [um [$box xMin]] covers [llength $covered] tracks"
  }
  lappend blocked {*}$covered
}
set blocked [lsort -integer -unique $blocked]
set share [expr {[llength $blocked] / double([llength $track_x])}]
puts [format "reservation: %d of %d %s tracks blocked, %.1f%%" [llength $blocked] [llength $track_x] $reserved_layer [expr {100 * $share}]]
if {abs($share - $target_reserved_share) > 0.01} {
  violation [format "%.1f%% of the %s tracks are blocked, not a third" [expr {100 * $share}] $reserved_layer]
}
set first [lindex $blocked 0]
for {set index $first} {$index < [llength $track_x]} {incr index 3} {
  if {[lsearch -sorted -integer $blocked $index] < 0} {
    violation "$reserved_layer track $index is not blocked, so the blocked tracks are not every third"
    break
  }
}
if {[llength $blocked] > 0 && $first > 2} {
  violation "the first blocked $reserved_layer track is $first, so the west end is unreserved"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $layer} {
        continue
      }
      set middle [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set index [lsearch -exact $track_x $middle]
      if {$index < 0 || ($index - $first) % 3 == 0} {
        violation "[$net getName] strap at x [um $middle] is not on a free $reserved_layer track"
      }
    }
  }
}

# Signal wiring on the reserved layer and above it
# Each regular net's segments, vias and patches are read from its wire with
# the widths and extensions that the router gave them. No shape on the
# reserved layer may reach into the keep-out of a reserved track, which is the
# track at minimum width with the layer's spacing on both sides, as the
# abstract leaves it open. M8 and M9 carry only the supplies.
set track_pitch [expr {[lindex $track_x 1] - [lindex $track_x 0]}]
set keepout [expr {$half_width + [$layer getSpacing]}]
set reserved_first [expr {[llength $blocked] ? $first : 0}]
set reserved_base [expr {[lindex $track_x 0] + $reserved_first * $track_pitch}]
set reserved_pitch [expr {3 * $track_pitch}]
for {set index 1} {$index < [llength $track_x]} {incr index} {
  if {[lindex $track_x $index] - [lindex $track_x [expr {$index - 1}]] != $track_pitch} {
    violation "the $reserved_layer track grid is not evenly spaced at track $index"
    break
  }
}

# Index of the first reserved track whose keep-out the span overlaps, or -1
proc reserved_track_hit {low high} {
  global keepout reserved_base reserved_pitch reserved_first track_x
  set step [expr {($low - $keepout - $reserved_base) / $reserved_pitch + 1}]
  set step [expr {max($step, 0)}]
  set x [expr {$reserved_base + $step * $reserved_pitch}]
  set index [expr {$reserved_first + 3 * $step}]
  if {$x - $keepout < $high && $index < [llength $track_x]} {
    return $index
  }
  return -1
}

proc via_boxes {decoder} {
  set via [$decoder getTechVia]
  if {$via eq "NULL"} {
    set via [$decoder getVia]
  }
  return [list $via [$via getBoxes]]
}

set decoder [odb::dbWireDecoder]
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set signal_shapes 0
set signal_nets 0
set crossing_nets 0
set high_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }

  # Via and patch shapes from the decoder, and the layers above the reservation
  set spans {}
  set high_layer ""
  set point {0 0}
  set on_layer 0
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set current [$decoder getLayer]
    if {$current ne "NULL" && [$current getRoutingLevel] > $top_number} {
      set high_layer [$current getName]
    }
    if {$current eq $layer} {
      set on_layer 1
    }
    if {$opcode == $odb::dbWireDecoder_POINT} {
      set point [$decoder getPoint]
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint_ext] 0 1]
    } elseif {$opcode in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
      lassign [via_boxes $decoder] via boxes
      if {[[$via getTopLayer] getRoutingLevel] > $top_number} {
        set high_layer [[$via getTopLayer] getName]
      }
      foreach box $boxes {
        if {[$box getTechLayer] eq $layer} {
          lappend spans [list via [expr {[lindex $point 0] + [$box xMin]}] [expr {[lindex $point 0] + [$box xMax]}]]
        }
      }
    } elseif {$opcode == $odb::dbWireDecoder_RECT && $current eq $layer} {
      # The decoder returns a patch's corners only through references, which
      # Tcl lacks, so they are read from the four words at the patch's index.
      set data [$decoder getJunctionId]
      lappend spans [list patch [expr {[lindex $point 0] + [$wire getData $data]}] \
        [expr {[lindex $point 0] + [$wire getData [expr {$data + 2}]]}]]
    }
  }
  if {$high_layer ne ""} {
    if {[incr high_nets] <= 10} {
      violation "signal net [$net getName] is routed on $high_layer"
    }
  }

  # Segments on the reserved layer, from the wire's paths
  if {$on_layer} {
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia] && [$shape getTechLayer] eq $layer} {
          lappend spans [list wire [$shape xMin] [$shape xMax]]
        }
      }
    }
  }
  if {[llength $spans] == 0} {
    continue
  }
  incr signal_nets
  incr signal_shapes [llength $spans]
  foreach span $spans {
    lassign $span kind low high
    set index [reserved_track_hit $low $high]
    if {$index >= 0} {
      if {[incr crossing_nets] <= 10} {
        violation [format "%s reserved track %d at x %.3f um has a %s of signal net %s (x %.3f to %.3f um)" \
          $reserved_layer $index [um [lindex $track_x $index]] $kind [$net getName] [um $low] [um $high]]
      }
      break
    }
  }
}
if {$crossing_nets > 10} {
  violation "[expr {$crossing_nets - 10}] more signal nets on reserved $reserved_layer tracks"
}
if {$high_nets > 10} {
  violation "[expr {$high_nets - 10}] more signal nets routed above $target_top_signal_layer"
}
proc nets_phrase {count} {
  expr {$count == 0 ? "no signal net" : $count == 1 ? "1 signal net" : "$count signal nets"}
}
puts [format "reservation: %d %s signal shapes in %d nets, %s on a reserved track, %s above %s" \
  $signal_shapes $reserved_layer $signal_nets [nets_phrase $crossing_nets] [nets_phrase $high_nets] \
  $target_top_signal_layer]

# Spare cells
# A free spare has every input and clock pin on its own cluster's tie net and
# no output in use. A used spare, taken by a metal change, drives a net and
# has no pin left on a tie net. Each type must keep a free spare within the
# reach of every point of the core, by Manhattan distance on a 2 um grid of
# points.
set spare_positions {}
set spare_used_count {}
foreach {master copies} $spare_cells {
  dict set spare_positions $master {}
  dict set spare_used_count $master 0
}
set spare_state {}
set spare_used {}
set spare_count 0
set spare_area 0.0
set spare_clusters {}
set spare_faults 0
proc spare_fault {message} {
  global spare_faults
  if {[incr spare_faults] <= 10} {
    violation $message
  }
}
proc tie_driver {net} {
  global spare_tie
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq $spare_tie} {
      return [[$other getInst] getName]
    }
  }
  return ""
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp "^${spare_prefix}_(\\d+)_(.*)$" $name -> cluster suffix]} {
    continue
  }
  set master [[$inst getMaster] getName]
  dict set spare_clusters $cluster 1
  incr spare_count
  set spare_area [expr {$spare_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  if {$master eq $spare_tie} {
    continue
  }
  if {![dict exists $spare_positions $master]} {
    spare_fault "spare $name is $master, which is not in the spare set"
    continue
  }
  regsub {_ASAP7_75t_.*$} $master {} kind
  if {![string match "${kind}_*" $suffix]} {
    spare_fault "spare $name is $master, not the cell that its name gives"
  }

  # Pins by connection
  set own_tie ${spare_prefix}_${cluster}_tie
  set tied {}
  set foreign {}
  set open {}
  set driven {}
  set outputs {}
  set connections {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin [$mterm getName]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections "$pin=[$net getName]"
    }
    if {[$iterm isInputSignal] || [$mterm getSigType] eq "CLOCK"} {
      set tie [tie_driver $net]
      if {$tie eq $own_tie} {
        lappend tied $pin
      } elseif {$tie ne ""} {
        lappend foreign $pin
      } elseif {$net eq "NULL"} {
        lappend open $pin
      } else {
        lappend driven $pin
      }
    } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      lappend outputs "$pin on [$net getName]"
    }
  }
  if {[llength $foreign]} {
    spare_fault "spare $name input [join $foreign {, }] is on the tie net of another cluster"
  }
  if {[llength $open]} {
    spare_fault "spare $name input [join $open {, }] is not connected"
  }
  if {[llength $outputs] == 0 && [llength $foreign] + [llength $open] + [llength $driven] == 0} {
    set state free
  } elseif {[llength $outputs] > 0 && [llength $foreign] + [llength $open] + [llength $tied] == 0} {
    set state used
    dict incr spare_used_count $master
    lappend spare_used [list $name $master $connections]
  } else {
    set state partial
    if {[llength $outputs] == 0 && [llength $driven]} {
      spare_fault "spare $name has input [join $driven {, }] off its tie net and its output open"
    } elseif {[llength $outputs] && [llength $tied]} {
      spare_fault "spare $name drives [join $outputs {, }] but input [join $tied {, }] is still on its tie net"
    }
  }
  dict set spare_state $name $state
  if {![$inst isPlaced]} {
    spare_fault "spare $name is not placed"
    continue
  }
  if {$state eq "free"} {
    set box [$inst getBBox]
    dict lappend spare_positions $master [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {$spare_faults > 10} {
  violation "[expr {$spare_faults - 10}] more spare cell faults"
}
if {$stage eq "placed"} {
  puts [format "spares: %d clusters, %d cells with their ties, %.1f um2, %d in use" [dict size $spare_clusters] \
    $spare_count $spare_area [llength $spare_used]]
  foreach used [lsort -index 0 $spare_used] {
    lassign $used name master connections
    puts "spares: used $name $master [join $connections { }]"
  }
  set step [expr {round(2.0 * $dbu)}]
  dict for {master positions} $spare_positions {
    set used [dict get $spare_used_count $master]
    if {[llength $positions] == 0} {
      if {$used == 0} {
        violation "no spare $master"
      } else {
        violation "no spare $master left free, all $used in use"
      }
      continue
    }
    set farthest 0
    set farthest_point {}
    for {set x [$core xMin]} {$x <= [$core xMax]} {incr x $step} {
      for {set y [$core yMin]} {$y <= [$core yMax]} {incr y $step} {
        set nearest inf
        foreach position $positions {
          lassign $position spare_x spare_y
          set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
          if {$distance < $nearest} {
            set nearest $distance
          }
        }
        if {$nearest > $farthest} {
          set farthest $nearest
          set farthest_point [list $x $y]
        }
      }
    }
    puts [format "spares: %-22s %3d free, %2d used, farthest core point %.1f um from a free one at (%.1f, %.1f)" \
      $master [llength $positions] $used [um $farthest] [um [lindex $farthest_point 0]] [um [lindex $farthest_point 1]]]
    if {[um $farthest] > $target_spare_reach} {
      violation [format "core point (%.1f, %.1f) is %.1f um from the nearest free spare %s, over %.0f um" \
        [um [lindex $farthest_point 0]] [um [lindex $farthest_point 1]] [um $farthest] $master $target_spare_reach]
    }
  }
} else {
  puts "spares: not placed yet"
}

# Scan chains
# A chain link may pass buffers and inverters that repair put in. A stage
# built of spares in metal is an AO22 that takes the chain on A2 with A1 on a
# scan enable net and B1 on that enable inverted, and drives the D of a plain
# flop whose QN continues the chain.
proc is_buffer {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# Nets of the scan_en buffer tree
set scan_enable_nets {}
set scan_enable_port [$block findBTerm scan_en]
set nets [expr {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL" ? {} : [list [$scan_enable_port getNet]]}]
while {[llength $nets]} {
  set nets [lassign $nets net]
  if {[dict exists $scan_enable_nets $net]} {
    continue
  }
  dict set scan_enable_nets $net 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
}

# enable, inverted (driven by an inverter of an enable net) or nothing
proc enable_kind {net} {
  global scan_enable_nets
  if {$net eq "NULL"} {
    return ""
  }
  if {[dict exists $scan_enable_nets $net]} {
    return enable
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [regexp {^(INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
    set input [[[$driver getInst] findITerm A] getNet]
    if {$input ne "NULL" && [dict exists $scan_enable_nets $input]} {
      return inverted
    }
  }
  return ""
}
proc net_name {net} {
  expr {$net eq "NULL" ? "no net" : [$net getName]}
}

# The flop behind a spare scan mux that the chain enters on pin, or nothing.
# An AO22 with neither select on the scan enable is functional logic.
proc mux_stage {inst pin} {
  set name [$inst getName]
  set select_a [[$inst findITerm A1] getNet]
  set select_b [[$inst findITerm B1] getNet]
  set kind_a [enable_kind $select_a]
  set kind_b [enable_kind $select_b]
  if {$kind_a eq "" && $kind_b eq ""} {
    return {}
  }
  if {$kind_a eq "inverted" && $kind_b eq "enable"} {
    violation "scan mux $name has its select swapped: A1 is on the inverted scan enable [net_name $select_a]\
      and B1 on the scan enable [net_name $select_b], so shift takes B2 and capture takes the chain"
    return {}
  }
  if {$pin ne "A2" || $kind_a ne "enable" || $kind_b ne "inverted"} {
    violation "scan mux $name takes the chain on $pin with A1 on [net_name $select_a] and B1 on\
      [net_name $select_b], not on A2 with A1 on the scan enable and B1 on its inverse"
    return {}
  }
  set flops {}
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [regexp {^DFFHQNx} [[[$iterm getInst] getMaster] getName]]} {
        lappend flops [$iterm getInst]
      }
    }
  }
  if {[llength $flops] != 1} {
    violation "scan mux $name drives the D of [llength $flops] plain flops, not one"
    return {}
  }
  return [list flop [lindex $flops 0] $inst]
}

proc next_links {net} {
  set found {}
  set seen {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^AO22x} [[$inst getMaster] getName]]} {
        set stage [mux_stage $inst $pin]
        if {[llength $stage]} {
          lappend found $stage
        }
      } elseif {[is_buffer $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}
proc clock_port {inst} {
  global clock_of_net
  set net [[$inst findITerm CLK] getNet]
  set path {}
  while {$net ne "NULL"} {
    if {[info exists clock_of_net($net)]} {
      set port $clock_of_net($net)
      break
    }
    lappend path $net
    set port ""
    if {[llength [$net getBTerms]]} {
      set port [[lindex [$net getBTerms] 0] getName]
      break
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        foreach pin {CLK A} {
          set input [$driver findITerm $pin]
          if {$input ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  foreach traced $path {
    set clock_of_net($traced) $port
  }
  return $port
}

# Plain flops
# Free spare flops stay off the chains. Every other plain flop, a used spare
# among them, must be reached through a spare scan mux.
set scan_flops {}
set plain_flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set scan_flops $inst 0
  } elseif {[string match DFF* $master] || [string match ASYNC_DFF* $master]} {
    lappend plain_flops $inst
  }
}
set reset_flops 0
set muxed_flops {}
foreach inst $plain_flops {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match DFFASRHQN* $master]} {
    incr reset_flops
  } elseif {[dict exists $spare_state $name] && [dict get $spare_state $name] eq "free"} {
    continue
  } elseif {[dict exists $spare_state $name]} {
    dict set muxed_flops $inst 0
  } elseif {[dict size $scan_flops] > 0} {
    violation "flop $name ($master) is not a scan flop"
  }
}
set used_flops [dict size $muxed_flops]
puts "scan: [dict size $scan_flops] scan flops, $used_flops used spare [expr {$used_flops == 1 ? "flop" : "flops"}],\
  $reset_flops flops with an asynchronous reset left out"

set stitched 0
foreach inst [dict keys $scan_flops] {
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    incr stitched
  }
}
if {[dict size $scan_flops] == 0} {
  puts "scan: flops not replaced yet"
} elseif {$stitched == 0} {
  puts "scan: chains not stitched yet"
} else {
  for {set chain 0} {$chain < $target_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set links [expr {$port eq "NULL" || [$port getNet] eq "NULL" ? {} : [next_links [$port getNet]]}]
    set length 0
    set muxed 0
    set clocks {}
    set last ""
    set ended 0
    while {1} {
      if {[llength $links] != 1} {
        violation "chain $chain breaks after $length flops at [expr {$last eq "" ? "its input" : [$last getName]}] with [llength $links] next links"
        break
      }
      lassign [lindex $links 0] kind object mux
      if {$kind eq "port"} {
        if {$object ne "scan_out\[$chain\]"} {
          violation "chain $chain ends on port $object"
        }
        set ended 1
        break
      }
      if {$mux ne ""} {
        if {![dict exists $muxed_flops $object]} {
          dict set muxed_flops $object 0
          violation "chain $chain passes scan mux [$mux getName] into [$object getName], which is not a spare"
        }
        set visited [dict get $muxed_flops $object]
        dict set muxed_flops $object 1
        incr muxed
        puts "scan: chain $chain after [expr {$last eq "" ? "scan_in" : [$last getName]}] passes scan mux\
          [$mux getName] into [$object getName]"
      } else {
        set visited [dict get $scan_flops $object]
        dict set scan_flops $object 1
      }
      if {$visited} {
        violation "chain $chain meets flop [$object getName] a second time"
        break
      }
      incr length
      dict set clocks [clock_port $object] 1
      set last $object
      set links [next_links [[$object findITerm QN] getNet]]
    }
    set clock_list [dict keys $clocks]
    puts "scan: chain $chain, $length flops on {$clock_list}[expr {$muxed ? ", $muxed behind a spare scan mux" : ""}]"
    if {$ended && $clock_list ne [list [lindex $target_chain_clocks $chain]]} {
      violation "chain $chain is on {$clock_list}, not [lindex $target_chain_clocks $chain]"
    }
    if {$last ne "" && [string match $sync_first_stage_pattern [$last getName]]} {
      violation "chain $chain ends on the synchronizer stage [$last getName]"
    }
  }
  set outside 0
  dict for {inst visited} $scan_flops {
    if {!$visited} {
      incr outside
    }
  }
  if {$outside} {
    violation "$outside scan flops are on no chain"
  }
  dict for {inst visited} $muxed_flops {
    if {!$visited} {
      violation "used spare flop [$inst getName] is on no chain"
    }
  }
}

if {$violations} {
  puts "check_floorplan: $violations violations in $::env(DEF)"
  exit 1
}
puts "check_floorplan: $::env(DEF) meets the floorplan and scan targets"
