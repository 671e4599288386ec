# Zero-delay cell models from the kit's Liberty, for netlist simulation
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set output $::env(MODELS)

# The clock gates have no function that the reader takes, so they are left
# out here and get a model of their own.
foreach vt {LVT SLVT RVT} {
  foreach name [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
    OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib] {
    yosys read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_$name
  }
}
yosys write_verilog -noattr $output

# Fill, decap and tap cells have no signal pins and no Liberty
set models [open $output a]
foreach flavour {L SL R} {
  set lef [open $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef]
  foreach line [split [read $lef] \n] {
    if {[regexp {^MACRO ((DECAP|FILLER|TAPCELL)\S*)} $line -> cell]} {
      puts $models "module $cell ();\nendmodule\n"
    }
  }
  close $lef
}
close $models
