# eg_finder constraints for both modes, in ps and fF; func.sdc or shift.sdc sets mode first

if {![info exists mode]} {
  set mode func
}
# The speed grade's functional core period, 925.9 ps (1.08 GHz) unless the mode file sets it
if {![info exists grade_period]} {
  set grade_period 925.9
}
set clock_tree [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# Core clock
if {$mode eq "func"} {
  set core_period $grade_period
} else {
  set core_period 10000.0
}
create_clock -name clk -period $core_period [get_ports clk]

# APB clock
set apb_period 10000.0
create_clock -name pclk -period $apb_period [get_ports pclk]

# Margins
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register file has a typical view only, so it takes twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Mode pins
if {$mode eq "func"} {
  # In function the scan muxes and the clock gates' test enables pass the functional path.
  set_case_analysis 0 [get_ports scan_en]
  # In function the reset synchronizers stay in the reset path.
  set_case_analysis 0 [get_ports test_mode]
} else {
  # In shift the scan muxes pass the chains and every clock gate is open.
  set_case_analysis 1 [get_ports scan_en]
  # In shift the reset ports bypass the synchronizers.
  set_case_analysis 1 [get_ports test_mode]
  # The tester holds the core reset inactive while it shifts.
  set_case_analysis 1 [get_ports rst_n]
  # The tester holds the APB reset inactive while it shifts.
  set_case_analysis 1 [get_ports presetn]
}

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]
set core_test [expr {0.4 * $core_period}]
set apb_test [expr {0.4 * $apb_period}]

# Tower streams
set towers [get_ports tower_*]
set_input_delay {*}$core -min 0 $towers
set_input_delay {*}$core -max [expr {$mode eq "func" ? 420 : $core_test}] $towers

# Tracks
set tracks [get_ports track_*]
set_input_delay {*}$core -min 0 $tracks
set_input_delay {*}$core -max [expr {$mode eq "func" ? 500 : $core_test}] $tracks

# Candidates
set candidates [get_ports cand_*]
set_output_delay {*}$core -min 0 $candidates
set_output_delay {*}$core -max [expr {$mode eq "func" ? 465 : $core_test}] $candidates

# APB
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$apb -min 0 $apb_inputs
set_input_delay {*}$apb -max [expr {$mode eq "func" ? 4000 : $apb_test}] $apb_inputs
set_output_delay {*}$apb -min 0 $apb_outputs
set_output_delay {*}$apb -max [expr {$mode eq "func" ? 4000 : $apb_test}] $apb_outputs

# Test ports, chains 0 to 6 on clk and chain 7 on pclk
set core_test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -min 0 $core_test_inputs
set_input_delay {*}$core -max $core_test $core_test_inputs
set_output_delay {*}$core -min 0 $core_test_outputs
set_output_delay {*}$core -max $core_test $core_test_outputs
set_input_delay {*}$apb -min 0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb -max $apb_test [get_ports {scan_in[7]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb -max $apb_test [get_ports {scan_out[7]}]

# Resets
if {$mode eq "func"} {
  # The core reset clears its own synchronizer asynchronously, and together with the APB
  # reset it enters the two-flop synchronizers of the crossings' resets on clk and pclk.
  # Both end in synchronizer stages, so the port only has to arrive within one functional
  # core period, with the clock tree left out.
  set_max_delay $grade_period -ignore_clock_latency -from [get_ports rst_n]
  # Release, and for the crossings also assertion, is timed by the synchronizers' second
  # stages, so the port has no hold relation.
  set_false_path -hold -from [get_ports rst_n]
  # The APB reset reaches the same kinds of synchronizer stages, so it gets the same bound.
  set_max_delay $grade_period -ignore_clock_latency -from [get_ports presetn]
  # Its release and its assertion into the crossings are timed by those stages as well.
  set_false_path -hold -from [get_ports presetn]
  # An asynchronous port has no input delay of its own. One of 0 gives the crossings'
  # first synchronizer stages a clocked start, so that the timer counts them as
  # constrained, and the bounds above still decide every path from the ports.
  set_input_delay {*}$core 0 [get_ports rst_n]
  set_input_delay {*}$apb 0 [get_ports presetn]
} else {
  set_input_delay {*}$core -min 0 [get_ports rst_n]
  set_input_delay {*}$core -max $core_test [get_ports rst_n]
  set_input_delay {*}$apb -min 0 [get_ports presetn]
  set_input_delay {*}$apb -max $apb_test [get_ports presetn]
}

# Crossings between clk and pclk
# The clocks are asynchronous. Configuration crosses into the core as a held bus
# behind a request through a two-flop synchronizer, so bus and request need only
# arrive within one core period, with the clock trees left out.
set_max_delay $grade_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# No edge of clk is related to pclk, so the crossing has no hold check.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Status and the acknowledge cross back to the APB side the same way.
set_max_delay $grade_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# No edge of pclk is related to clk, so the crossing has no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
