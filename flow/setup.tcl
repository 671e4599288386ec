# Libraries, design, constraints and wire models
source [file join [file dirname [info script]] settings common.tcl]

set build_dir $::env(BUILD)
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Liberty by corner
define_corners slow fast
foreach flavour $vt_flavours {
  set vt [dict get {L LVT R RVT SL SLVT} $flavour]
  foreach {corner process} {slow SS fast FF} {
    foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$version.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
}
# The register files have a typical view only, read at both corners and derated in the SDC.
foreach master $macro_masters {
  read_liberty -corner slow $lib_dir/$master.lib
  read_liberty -corner fast $lib_dir/$master.lib
}

# Design
if {[info exists design_db]} {
  read_db $design_db
} else {
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach flavour $vt_flavours {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $lef_dir/$master.lef
  }
  read_verilog $::env(NETLIST)
  link_design $design_top
}
read_sdc $::env(FUNC_SDC)
set_dont_use $dont_use_cells

# Wire models
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
