# Outline, macros, taps, routing reservation, pins and power grid
set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/settings/floorplan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Area figures
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getName] in $macro_masters} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master isBlock]} {
    error "floorplan: block [$inst getName] of [$master getName] has no place in the floorplan"
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: %d standard cells, %.1f um2" [expr {[llength [$block getInsts]] - [llength $macros]}] $cell_area]
puts [format "floorplan: %d macros, %.1f um2" [llength $macros] $macro_area]

# Outline
lassign $core_size core_width core_height
set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set core_height [expr {ceil($core_height / $row_height - 1e-6) * $row_height}]
set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_margin + $core_width}]
set core_ury [expr {$core_margin + $core_height}]
set die_urx [expr {$core_urx + $core_margin}]
set die_ury [expr {$core_ury + $core_margin}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%%" \
  $core_width $core_height $die_urx $die_ury \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -die_area [list 0 0 $die_urx $die_ury] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Bank and track store macros
# Bank b holds column b % bank_columns. The first row (parity 0 of sixteen
# banks) stands on the north edge in R0 and the second on the south edge in
# MX, so both rows keep their pins on the west edge and read data faces the
# middle band. A pin channel opens west of every macro, and the track store
# closes the south row. The rows and columns are sized by a bank.
set bank_master [[lindex $macros [lsearch -regexp [lmap inst $macros {$inst getName}] $bank_pattern]] getMaster]
set macro_width [expr {[$bank_master getWidth] / double($dbu)}]
set macro_height [expr {[$bank_master getHeight] / double($dbu)}]
set column_pitch [expr {ceil(($macro_width + $pin_channel) / $site_width) * $site_width}]
# A level may step its columns on a coarser grid, so that every macro's pins
# stand at the same place against the vertical tracks above them.
if {[info exists column_pitch_step]} {
  set column_pitch [expr {ceil(($macro_width + $pin_channel) / $column_pitch_step) * $column_pitch_step}]
}
set first_column [expr {$core_llx + ceil($pin_channel / $site_width) * $site_width}]
set north_y [expr {$core_ury - $macro_height}]
set south_y $core_lly
set track_store_x [expr {$first_column + $bank_columns * $column_pitch}]
# place_macro moves each macro up and right until its M4 pins sit on
# tracks, so the north row is asked for one M4 pitch lower to stay inside
# the core.
set m4_pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double($dbu)}]
foreach inst $macros {
  set name [$inst getName]
  if {[regexp $bank_pattern $name -> bank]} {
    set x [expr {$first_column + ($bank % $bank_columns) * $column_pitch}]
    if {$bank < $bank_columns} {
      place_macro -macro_name $name -location [list $x [expr {$north_y - $m4_pitch}]] -orientation R0
    } else {
      place_macro -macro_name $name -location [list $x $south_y] -orientation MX
    }
  } elseif {[regexp $track_store_pattern $name]} {
    place_macro -macro_name $name -location [list $track_store_x $south_y] -orientation MX
  } else {
    error "floorplan: macro $name is neither a bank nor the track store"
  }
  $inst setPlacementStatus FIRM
}

# Rows and taps
# The pin channels keep their rows, which take the cells that meet the macro
# pins, and the row limit only drops slivers.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $tap_row_min_width

# A row in a pin channel is far shorter than the tap distance, so its west
# tap serves it and the one at its east end is taken out.
set taps_by_y {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_y $y [list $x $inst]
  }
}
set taps_removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] >= $tap_distance * $dbu || ![dict exists $taps_by_y [$box yMin]]} {
    continue
  }
  set row_taps {}
  foreach entry [dict get $taps_by_y [$box yMin]] {
    lassign $entry x inst
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      lappend row_taps $entry
    }
  }
  foreach entry [lrange [lsort -integer -index 0 $row_taps] 1 end] {
    odb::dbInst_destroy [lindex $entry 1]
    incr taps_removed
  }
}
puts "floorplan: $taps_removed taps taken out of short rows"

# Routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# Pins by edge
# Scan ports sit above the strips that their chains cover, chain 7 at the
# east end beside the other scan pins.
set strip [expr {$core_width / 7.0}]
for {set chain 0} {$chain < 8} {incr chain} {
  if {$chain < 7} {
    set in_x [expr {$core_llx + ($chain + 0.25) * $strip}]
    set out_x [expr {$core_llx + ($chain + 0.75) * $strip}]
  } else {
    set in_x [expr {$core_urx - 3.0}]
    set out_x [expr {$core_urx - 1.5}]
  }
  place_pin -pin_name "scan_in\[$chain\]" -layer $pin_layer_vertical \
    -location [list $in_x $die_ury] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer $pin_layer_vertical \
    -location [list $out_x $die_ury] -force_to_die_boundary
}
set middle_x [expr {$core_llx + $core_width / 2}]
place_pin -pin_name scan_en -layer $pin_layer_vertical -location [list $middle_x $die_ury] -force_to_die_boundary
place_pin -pin_name test_mode -layer $pin_layer_vertical -location [list [expr {$middle_x + 1.0}] $die_ury] -force_to_die_boundary

# A second grade takes every other pin from the released abstract, since the
# pin placer orders pins by the netlist it is given.
if {[info exists ::env(PIN_PLACES)]} {
  source $::env(PIN_PLACES)
} else {
  # With one row of banks the west edge is free down to the south edge.
  set band_low [expr {$core_lly + ([llength $macros] > $bank_columns + 1 ? $macro_height : 0.0) + 2.0}]
  set band_high [expr {$core_ury - $macro_height - 2.0}]
  set middle_channel [expr {$first_column + ($bank_columns / 2) * $column_pitch}]
  set track_store_east [expr {$track_store_x + $macro_width}]
  set_io_pin_constraint -pin_names [get_ports $pins_west] -region left:$band_low-$band_high
  set_io_pin_constraint -pin_names [get_ports $pins_south_core] \
    -region bottom:[expr {$middle_channel - $pin_channel + 1.0}]-[expr {$middle_channel - 1.0}]
  set_io_pin_constraint -pin_names [get_ports $pins_south_track] \
    -region bottom:[expr {$track_store_x - 3 * $pin_channel}]-$track_store_east
  set_io_pin_constraint -pin_names [get_ports $pins_south_apb] \
    -region bottom:[expr {$track_store_east + 1.0}]-[expr {$core_urx - 1.0}]
  set_io_pin_constraint -pin_names [get_ports $pins_east] -region right:*
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
}

# Power grid
source $flow_dir/pdn.tcl

# Reserved M7 tracks
# Every third M7 track is blocked over the whole die and left to the top
# level. The blockages go in after the grid, which would otherwise shift its
# M7 straps off the free tracks.
set layer [[ord::get_db_tech] findLayer $reserved_layer]
set track_grid [$block findTrackGrid $layer]
set track_x [$track_grid getGridX]
set half_width [expr {[$layer getWidth] / 2}]
set reserved 0
for {set i 0} {$i < [llength $track_x]} {incr i $reserved_track_step} {
  set x [lindex $track_x $i]
  odb::dbObstruction_create $block $layer [expr {$x - $half_width}] 0 \
    [expr {$x + $half_width}] [expr {round($die_ury * $dbu)}]
  incr reserved
}
puts "floorplan: $reserved of [llength $track_x] $reserved_layer tracks reserved"

# Supply check
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
