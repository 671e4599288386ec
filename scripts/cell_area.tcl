# Standard cell area by class, from a placed or routed DEF
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Classes
# The first rule that matches an instance decides its class. Hold cells are
# the buffers that hold repair named and every delay cell, as the flow counts
# them. Repair buffers are the buffers and inverters that the repair steps
# named; the names of the others come from synthesis or the RTL.
set classes {
  spare  {spare_*}  {*}
  tap    {*}        {TAPCELL*}
  hold   {hold*}    {*}
  hold   {*}        {HB*}
  clock  {clkbuf* clkload* *_clock_trunk *_clock_leaf}  {*}
  clock  {*}        {ICG*}
  scan   {scan_enable_buffer* scan_out_buffer*}  {*}
  tie    {*}        {TIEHI* TIELO*}
  repair {rebuffer* split* input* output* wire* max_* load_slew* fanout*}  {BUF* INV*}
  flop   {*}        {SDF* DFF* DHL* DLL*}
  logic  {*}        {*}
}
set labels {
  logic  "combinational logic"
  flop   "flops"
  repair "repair buffers"
  hold   "hold cells"
  clock  "clock tree and gates"
  scan   "scan enable tree"
  tie    "tie cells"
  tap    "taps"
  spare  "spare cells"
}
proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set count [dict create]
set area [dict create]
dict for {key label} $labels {
  dict set count $key 0
  dict set area $key 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [string match FILLER* $master_name] || [string match DECAP* $master_name]} {
    continue
  }
  set name [$inst getName]
  set class ""
  foreach {key names masters} $classes {
    if {[matches $name $names] && [matches $master_name $masters]} {
      set class $key
      break
    }
  }
  dict incr count $class
  dict set area $class [expr {[dict get $area $class] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set total_count 0
set total_area 0.0
dict for {key label} $labels {
  incr total_count [dict get $count $key]
  set total_area [expr {$total_area + [dict get $area $key]}]
}
puts [format "cell area: %-22s %7s %9s %7s" class cells um2 share]
dict for {key label} $labels {
  puts [format "cell area: %-22s %7d %9.1f %6.2f%%" $label [dict get $count $key] [dict get $area $key] \
    [expr {100.0 * [dict get $area $key] / $total_area}]]
}
puts [format "cell area: %-22s %7d %9.1f %6.2f%%" "all standard cells" $total_count $total_area 100.0]
