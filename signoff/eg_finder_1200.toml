include = "signoff/eg_finder_1200.limits.toml"
design = "design_1200.json"

# The 1.20 GHz grade is its own layout of the current RTL at 30 cycles a
# crossing, in build/eg_finder_1200.
[files]
synth = "build/eg_finder_1200/synth.v"
def = "build/eg_finder_1200/final.def"
gds = "build/eg_finder_1200/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_1200.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_1200.sdc"]

# 16 tower banks and the track store; the kit's model has other pins
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the eight chains stitched after placement; scan_out is tied low in the RTL"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset clears its own domain through reset_sync, asserted at once and released by two stages; their AND reaches the crossings' handshake registers through a sync_2ff on clk and on pclk"

# Configuration and status handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.request", "u_cfg_sync.acknowledge", "u_status_sync.request", "u_status_sync.acknowledge"]
reason = "four-phase handshakes: each request and acknowledge enters the other clock through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.held", "u_status_sync.held"]
reason = "held buses, stable while their request is high; the receiving side loads them only on its synchronized request"

# Inputs that the register map and the track word leave unread
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "APB accesses are whole words, so address bits 1 and 0 are ignored"

[[allow]]
what = "unread_input"
names = ["pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "no register has a field above bit 16, and bits that a register does not list ignore writes"

[[allow]]
what = "unread_input"
names = ["track_data[29]", "track_data[30]",
         "track_data[32]", "track_data[33]", "track_data[34]", "track_data[35]", "track_data[36]", "track_data[37]", "track_data[38]", "track_data[39]", "track_data[40]", "track_data[41]", "track_data[42]", "track_data[43]", "track_data[44]", "track_data[45]", "track_data[46]", "track_data[47]", "track_data[48]", "track_data[49]", "track_data[50]", "track_data[51]", "track_data[52]", "track_data[53]", "track_data[54]", "track_data[55]", "track_data[56]", "track_data[57]", "track_data[58]", "track_data[59]", "track_data[60]", "track_data[61]", "track_data[62]", "track_data[63]"]
reason = "the track word format ignores bits 30:29 and 63:32"

# Faults of the own checks
# Each own check runs as make signoff runs it, with the layout it reads given
# to make with -o. The copy's sources are newer than its build, so make would
# otherwise synthesize and lay the design out again over the planted input.
# The 1.08 GHz level's faults of the functional ECO (its spare scan
# multiplexer, its masks against the base and [frozen]) have no counterpart in
# this layout, which is built from the RTL.
# Bank 12's macro clock buffers are BUFx4 in this layout, and BUFx2 in their
# place moves the macro by 2.5 ps only, so the fault swaps in a delay cell.
[[fault]]
name = "late_macro_clock"
build = "tclsh tests/faults/late_macro_clock.tcl build/eg_finder_1200/final.def HB1xp67_ASAP7_75t_L"
command = "make GRADE=1200 -o build/eg_finder_1200/final.def -o build/eg_finder_1200/final.spef clock-report"
says = "FAIL: u_bank_12.u_sram.u_macro clock pins +"
release = true
needs = ["build/eg_finder_1200/final.def", "build/eg_finder_1200/final.spef"]

[[fault]]
name = "slvt_over_limit"
build = "DEF=build/eg_finder_1200/final.def OUT=build/eg_finder_1200/final.def openroad -exit -no_init -threads 4 tests/cases/slvt_over_limit.tcl"
command = "make GRADE=1200 -o build/eg_finder_1200/final.def vt-mix"
says = "FAIL: SLVT is 40.00% of the cells, over 32%"

[[fault]]
name = "track_pin_on_east_edge"
build = "DEF=build/eg_finder_1200/3_place.def OUT=build/eg_finder_1200/3_place.def openroad -exit -no_init -threads 4 tests/faults/track_pin_on_east_edge.tcl"
command = "make GRADE=1200 -o build/eg_finder_1200/3_place.odb check-floorplan"
says = "VIOLATION: port track_valid is not on the south edge"
needs = ["build/eg_finder_1200/2_floorplan.def", "build/eg_finder_1200/3_place.def"]

[[fault]]
name = "reservation_removed"
build = "tclsh tests/faults/reservation_removed.tcl build/eg_finder_1200/final.def"
command = "make GRADE=1200 -o build/eg_finder_1200/final.def check-floorplan-final"
says = "VIOLATION: M7 track 1278 is not blocked"

[[fault]]
name = "strap_on_reserved_track"
build = "tclsh tests/faults/strap_on_reserved_track.tcl build/eg_finder_1200/final.def"
command = "make GRADE=1200 -o build/eg_finder_1200/final.def check-floorplan-final"
says = "VIOLATION: VDD strap at x 81.808 is not on a free M7 track"

[[fault]]
name = "core_rows_removed"
build = "tclsh tests/faults/core_rows_removed.tcl build/eg_finder_1200/final.def"
command = "make GRADE=1200 -o build/eg_finder_1200/final.def check-floorplan-final"
says = "VIOLATION: core 159.192 x 105.570 um is not the frozen 159.192 106.110"

[[fault]]
name = "die_area_setting"
patch = "tests/faults/die_area_setting.patch"
command = "make GRADE=1200 -o build/eg_finder_1200/3_place.odb check-floorplan"
says = "VIOLATION: core_size {165.024 110.160} with the 2.16 um margin gives a die of 19387 um2, over the 18100 um2 target"
needs = ["build/eg_finder_1200/2_floorplan.def", "build/eg_finder_1200/3_place.def"]

[[fault]]
name = "spares_removed"
build = "DEF=build/eg_finder_1200/final.def OUT=build/eg_finder_1200/final.def openroad -exit -no_init -threads 4 tests/cases/spares_removed.tcl"
command = "make GRADE=1200 -o build/eg_finder_1200/final.def check-floorplan-final"
says = "VIOLATION: no spare INVx2_ASAP7_75t_L"

[[fault]]
name = "scan_enable_branch_cut"
build = "NETLIST=build/eg_finder_1200/final.v OUT=build/eg_finder_1200/final.v openroad -exit -no_init -threads 4 tests/faults/scan_enable_branch_cut.tcl"
command = "make GRADE=1200 -o build/eg_finder_1200/final.v scan-flush"
says = "scan flush: chain 7 after"
needs = ["build/eg_finder_1200/final.v"]

[[fault]]
name = "sorter_busy_without_reset"
patch = "tests/faults/sorter_busy_without_reset.patch"
command = "make GRADE=1200 reset-check"
says = "unknown core output"

[[fault]]
name = "signal_on_reserved_track"
build = "DEF=build/eg_finder_1200/final.def OUT=build/eg_finder_1200/final.def openroad -exit -no_init -threads 4 tests/cases/signal_on_reserved_track.tcl"
command = "make GRADE=1200 -o build/eg_finder_1200/final.def check-floorplan-final"
says = "VIOLATION: M7 reserved track 1278 at x 81.808 um has a wire of signal net"

[[fault]]
name = "signal_above_m7"
build = "DEF=build/eg_finder_1200/final.def OUT=build/eg_finder_1200/final.def LAYER=M8 openroad -exit -no_init -threads 4 tests/cases/signal_on_reserved_track.tcl"
command = "make GRADE=1200 -o build/eg_finder_1200/final.def check-floorplan-final"
says = "is routed on M8"

# The reset check runs on the netlist too, which make synthesizes again from
# the patched RTL of the copy, in seconds.
[[fault]]
name = "clock_gate_without_reset"
patch = "tests/faults/clock_gate_without_reset.patch"
command = "make GRADE=1200 reset-check"
says = "register u_slot_control.cfg[0] unknown at the end of the reset"

[[fault]]
name = "slot_open_without_reset"
patch = "tests/faults/slot_open_without_reset.patch"
command = "make GRADE=1200 reset-check"
says = "unknown core output"

[[fault]]
name = "read_done_holds_itself"
patch = "tests/faults/read_done_holds_itself.patch"
command = "make GRADE=1200 reset-check"
says = "clock gate u_bank_0.u_data_gate.u_icg has an unknown enable at the end of the reset"

# The enable check on a copy whose APB-side crossing reset asserts at once
[[fault]]
name = "crossing_reset_asynchronous"
patch = "tests/faults/crossing_reset_asynchronous.patch"
command = "make GRADE=1200 reset-enables"
says = "FAIL: rst_n: register u_status_sync.copies"

# The grade's abstract with one pin moved along its edge, against the
# released abstract
[[fault]]
name = "pin_moved_in_abstract"
build = "python3 tests/cases/lef_pin_moved.py build/eg_finder_1200/handoff/eg_finder.lef build/eg_finder_1200/handoff/eg_finder.lef cand_valid"
command = "make GRADE=1200 -o build/eg_finder_1200/handoff/eg_finder.lef compare-lef"
says = "FAIL: pin cand_valid differs in its port shapes"
needs = ["build/eg_finder_1200/handoff/eg_finder.lef"]

# Committed hand-off views of the grade, which make GRADE=1200 views-update
# copies from make GRADE=1200 handoff
[[rebuilt]]
committed = "views/1200/eg_finder.lef"
built = "build/eg_finder_1200/handoff/eg_finder.lef"

[[rebuilt]]
committed = "views/1200/eg_finder_*.lib"
built = "build/eg_finder_1200/handoff/eg_finder_*.lib"

[[rebuilt]]
committed = "views/1200/eg_finder_*.sdc"
built = "build/eg_finder_1200/handoff/eg_finder_*.sdc"
