# Spare cells for metal-only changes

proc spare_keepouts {} {
  global pin_channel macro_halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - round($pin_channel * $dbu)}] [expr {[$box yMin] - round($macro_halo * $dbu)}] \
      [expr {[$box xMax] + round($macro_halo * $dbu)}] [expr {[$box yMax] + round($macro_halo * $dbu)}]]
  }
  return $keepouts
}

# Cluster sites
# One cluster stands in each macro's pin channel at half the macro's height,
# and a grid covers the rest of the core. A grid point that falls on a
# macro, its halo or its channel moves just east of it where that is free,
# as at the east end of the north row, and is dropped otherwise.
proc spare_blocked {x y keepouts} {
  foreach keepout $keepouts {
    lassign $keepout x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return $keepout
    }
  }
  return {}
}

proc spare_sites {} {
  global spare_pitch pin_channel
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set sites {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend sites [list [expr {[$box xMin] - round($pin_channel / 2.0 * $dbu)}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign $spare_pitch pitch_x pitch_y
  set keepouts [spare_keepouts]
  set columns [expr {max(1, round([$core dx] / ($pitch_x * $dbu)))}]
  set rows [expr {max(1, round([$core dy] / ($pitch_y * $dbu)))}]
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / $rows)}]
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $columns)}]
      set blocking [spare_blocked $x $y $keepouts]
      if {[llength $blocking] > 0} {
        set x [expr {[lindex $blocking 2] + $dbu}]
        if {$x > [$core xMax] - $dbu || [llength [spare_blocked $x $y $keepouts]] > 0} {
          continue
        }
      }
      lappend sites [list $x $y]
    }
  }
  return $sites
}

# Clusters
# Each cluster has its own tie cell, which holds every input and clock pin of
# the cluster low. The cells are stacked in short rows around the site, so
# that a cluster fits a pin channel, and legalization then moves them onto
# the rows. Repair must leave the gates, ties and tie nets alone. The flops
# are left free, since the tree builder stops on a flop that it may not touch.
proc place_spare_clusters {} {
  global spare_prefix spare_cells spare_tie spare_cluster_width
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set kept_cells {}
  set kept_nets {}
  set count 0
  set area 0.0
  set cluster 0
  foreach site [spare_sites] {
    lassign $site site_x site_y
    set cells [list [list $spare_tie tie]]
    foreach {master copies} $spare_cells {
      regsub {_ASAP7_75t_.*$} $master {} kind
      for {set copy 0} {$copy < $copies} {incr copy} {
        lappend cells [list $master "${kind}_$copy"]
      }
    }
    set low [odb::dbNet_create $block "${spare_prefix}_${cluster}_low"]
    lappend kept_nets [$low getName]
    set x 0
    set y 0
    foreach cell $cells {
      lassign $cell master_name suffix
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spares: no cell $master_name"
      }
      set inst [odb::dbInst_create $block $master "${spare_prefix}_${cluster}_$suffix"]
      if {$x > 0 && $x + [$master getWidth] > round($spare_cluster_width * $dbu)} {
        set x 0
        incr y $row_height
      }
      $inst setLocation [expr {$site_x - round($spare_cluster_width / 2.0 * $dbu) + $x}] [expr {$site_y + $y}]
      $inst setPlacementStatus PLACED
      incr x [$master getWidth]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        if {$suffix eq "tie" && [$mterm getIoType] eq "OUTPUT"} {
          $iterm connect $low
        } elseif {$suffix ne "tie" && [$mterm getIoType] eq "INPUT"} {
          $iterm connect $low
        }
      }
      if {![string match DFF* $master_name]} {
        lappend kept_cells [$inst getName]
      }
      incr count
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    incr cluster
  }
  set_dont_touch [get_cells $kept_cells]
  set_dont_touch [get_nets $kept_nets]
  puts [format "spares: %d clusters, %d cells with their ties, %.1f um2" $cluster $count $area]
}
