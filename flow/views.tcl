# Hand-off views of the final layout at one corner
source [file join [file dirname [info script]] settings common.tcl]
set build_dir $::env(BUILD)
set corner $::env(VIEW_CORNER)
set handoff_dir $build_dir/handoff
set lib_dir $platform_dir/lib/NLDM

# Liberty of this corner alone
# With both corners in one session the fast view would take the slow
# clock-to-output times.
set process [dict get {slow SS fast FF} $corner]
foreach flavour $vt_flavours {
  set vt [dict get {L LVT R RVT SL SLVT} $flavour]
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$version.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $lib_dir/$macro_master.lib
read_db $build_dir/6_final.odb

# Constraints without the driving cell
# A driving cell on the clock port would add its delay to every arc of the
# model, so the copy that the views are timed with leaves those lines out.
set sdc_dir $handoff_dir/sdc_$corner
file mkdir $sdc_dir
foreach name {func.sdc eg_finder.sdc} {
  set in [open [file join [file dirname $::env(FUNC_SDC)] $name]]
  set out [open $sdc_dir/$name w]
  foreach line [split [read $in] \n] {
    if {![string match *set_driving_cell* $line]} {
      puts $out $line
    }
  }
  close $in
  close $out
}
set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc

source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Parasitics and timing model
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff_dir/eg_finder_$corner.spef
read_spef $handoff_dir/eg_finder_$corner.spef
write_timing_model -library_name eg_finder_$corner $handoff_dir/eg_finder_$corner.lib
puts "views: eg_finder_$corner.lib and eg_finder_$corner.spef"

# Abstract, netlist and constraints, once
# The abstract writer merges the block's M7 into one obstruction over the
# whole die. It is replaced by obstructions between the reserved tracks,
# which stay open for the top level's wires at the layer's spacing.
proc open_reserved_tracks {lef_file layer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set clearance [expr {[$tech_layer getSpacing] / double($dbu)}]
  set die [$block getDieArea]
  set die_height [expr {[$die yMax] / double($dbu)}]
  set reserved {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer} {
      lappend reserved [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
  }
  set reserved [lsort -real -index 0 $reserved]
  set rects {}
  set left [expr {[$die xMin] / double($dbu)}]
  foreach track $reserved {
    lassign $track low high
    set right [expr {$low - $clearance}]
    if {$right > $left} {
      lappend rects [format "     RECT  %.3f 0 %.3f %.3f ;" $left $right $die_height]
    }
    set left [expr {$high + $clearance}]
  }
  lappend rects [format "     RECT  %.3f 0 %.3f %.3f ;" $left [expr {[$die xMax] / double($dbu)}] $die_height]

  set in [open $lef_file]
  set lines [split [read $in] \n]
  close $in
  set out {}
  set in_obstructions 0
  set in_layer 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
      set in_obstructions 0
      set in_layer 0
    }
    if {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set in_layer [expr {$name eq $layer}]
      lappend out $line
      if {$in_layer} {
        lappend out {*}$rects
      }
      continue
    }
    if {!($in_layer && [regexp {^\s*RECT} $line])} {
      lappend out $line
    }
  }
  set handle [open $lef_file w]
  puts -nonewline $handle [join $out \n]
  close $handle
  puts "views: [llength $reserved] reserved $layer tracks left open in the abstract"
}

if {$corner eq "slow"} {
  write_abstract_lef $handoff_dir/eg_finder.lef
  source [file join [file dirname [info script]] settings floorplan.tcl]
  open_reserved_tracks $handoff_dir/eg_finder.lef $reserved_layer
  source [file join [file dirname [info script]] settings route.tcl]
  write_verilog -remove_cells [concat $tap_master $filler_cells] $handoff_dir/eg_finder.v
  read_sdc $::env(FUNC_SDC)
  write_sdc $handoff_dir/eg_finder_func.sdc
  puts "views: eg_finder.lef, eg_finder.v and eg_finder_func.sdc"
}
