# Fill, final database, netlist, parasitics and reports
set flow_dir [file dirname [info script]]
set design_db $::env(BUILD)/5_3_eco.odb
source $flow_dir/setup.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/report.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Fill
filler_placement $filler_cells
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $build_dir/6_final.odb
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $tap_master $filler_cells] $build_dir/final.v

# Parasitics and timing
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
set cell_area [report_cells final]

# Hold cells are the buffers that hold repair named and every delay cell,
# since hold repair also turns port buffers into delay cells.
set hold_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]] || [string match HB* [[$inst getMaster] getName]]} {
    lappend hold_names [$inst getName]
  }
}
set hold_area [instances_area $hold_names]
puts [format "final: %d hold cells, %.1f um2, %.2f%% of cell area" [llength $hold_names] $hold_area \
  [expr {100.0 * $hold_area / $cell_area}]]
report_clock_skew -clock clk
report_clock_arrivals final $macro_masters $macro_clock_pins
report_stage_timing final
