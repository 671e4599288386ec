include = "signoff/eg_finder_b8.limits.toml"
design = "design_b8.json"

# The eight-bank derivative is its own layout of the current RTL at eight
# banks and 27 cycles a crossing, in build/eg_finder_b8.
[files]
synth = "build/eg_finder_b8/synth.v"
def = "build/eg_finder_b8/final.def"
gds = "build/eg_finder_b8/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_b8.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_b8.sdc"]

# Eight tower banks of 128 words and the track store of 64; the kit's models
# have other pins
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["macros/fakeregfile_128x64.v"]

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

# Faults of the eight-bank read order, arbitration, crossbar and mapping
# Each patch changes only the eight-bank text, and the bench must catch it.
[[fault]]
name = "b8_rotation_off_by_one"
patch = "tests/faults/b8_rotation_off_by_one.patch"
fails = "bench"

[[fault]]
name = "b8_wrap_skipped"
patch = "tests/faults/b8_wrap_skipped.patch"
fails = "bench"

[[fault]]
name = "b8_requester_order_swapped"
patch = "tests/faults/b8_requester_order_swapped.patch"
fails = "bench"

[[fault]]
name = "b8_crossbar_port1_from_port0"
patch = "tests/faults/b8_crossbar_port1_from_port0.patch"
fails = "bench"

[[fault]]
name = "b8_loader_bank_from_k0"
patch = "tests/faults/b8_loader_bank_from_k0.patch"
fails = "bench"

[[fault]]
name = "b8_upper_pair_at_eta_31"
patch = "tests/faults/b8_upper_pair_at_eta_31.patch"
fails = "bench"

# Faults of the own checks
# Each own check runs as make signoff runs it, with the layout it reads given
# to make with -o. The copy's sources are newer than its build, so make would
# otherwise synthesize and lay the design out again over the planted input.
# The 1.08 GHz level's faults of the functional ECO (its spare scan
# multiplexer, its masks against the base and [frozen]) have no counterpart in
# this layout, which is built from the RTL.
# Bank 12 does not exist at eight banks, so the fault takes bank 4, and swaps
# in a delay cell as at 1.20 GHz.
[[fault]]
name = "late_macro_clock"
build = "tclsh tests/faults/late_macro_clock.tcl build/eg_finder_b8/final.def HB1xp67_ASAP7_75t_L 4"
command = "make GRADE=b8 -o build/eg_finder_b8/final.def -o build/eg_finder_b8/final.spef clock-report"
says = "FAIL: u_bank_4.u_sram.u_macro clock pins +"
release = true
needs = ["build/eg_finder_b8/final.def", "build/eg_finder_b8/final.spef"]

[[fault]]
name = "slvt_over_limit"
build = "DEF=build/eg_finder_b8/final.def OUT=build/eg_finder_b8/final.def openroad -exit -no_init -threads 4 tests/cases/slvt_over_limit.tcl"
command = "make GRADE=b8 -o build/eg_finder_b8/final.def vt-mix"
says = "FAIL: SLVT is 40.00% of the cells, over 32%"

[[fault]]
name = "track_pin_on_east_edge"
build = "DEF=build/eg_finder_b8/3_place.def OUT=build/eg_finder_b8/3_place.def openroad -exit -no_init -threads 4 tests/faults/track_pin_on_east_edge.tcl"
command = "make GRADE=b8 -o build/eg_finder_b8/3_place.odb check-floorplan"
says = "VIOLATION: port track_valid is not on the south edge"
needs = ["build/eg_finder_b8/2_floorplan.def", "build/eg_finder_b8/3_place.def"]

[[fault]]
name = "reservation_removed"
build = "tclsh tests/faults/reservation_removed.tcl build/eg_finder_b8/final.def"
command = "make GRADE=b8 -o build/eg_finder_b8/final.def check-floorplan-final"
says = "VIOLATION: M7 track 1212 is not blocked"

[[fault]]
name = "strap_on_reserved_track"
build = "tclsh tests/faults/strap_on_reserved_track.tcl build/eg_finder_b8/final.def"
command = "make GRADE=b8 -o build/eg_finder_b8/final.def check-floorplan-final"
says = "VIOLATION: VDD strap at x 77.584 is not on a free M7 track"

[[fault]]
name = "core_rows_removed"
build = "tclsh tests/faults/core_rows_removed.tcl build/eg_finder_b8/final.def"
command = "make GRADE=b8 -o build/eg_finder_b8/final.def check-floorplan-final"
says = "VIOLATION: core 150.660 x 99.900 um is not the frozen 150.660 100.440"

# Release 1.2's core in the derivative's settings
[[fault]]
name = "die_area_setting"
patch = "tests/faults/b8_die_area_setting.patch"
command = "make GRADE=b8 -o build/eg_finder_b8/3_place.odb check-floorplan"
says = "VIOLATION: core_size {159.192 106.110} with the 2.16 um margin gives a die of 18057 um2, over the 16236 um2 target"
needs = ["build/eg_finder_b8/2_floorplan.def", "build/eg_finder_b8/3_place.def"]

# Bank 4 one site off its column step
[[fault]]
name = "bank_off_column_step"
build = "tclsh tests/faults/bank_off_column_step.tcl build/eg_finder_b8/final.def"
command = "make GRADE=b8 -o build/eg_finder_b8/final.def check-floorplan-final"
says = "VIOLATION: bank 4 is 55.350 um east of bank 0, not a multiple of the 0.432 um column step"

[[fault]]
name = "spares_removed"
build = "DEF=build/eg_finder_b8/final.def OUT=build/eg_finder_b8/final.def openroad -exit -no_init -threads 4 tests/cases/spares_removed.tcl"
command = "make GRADE=b8 -o build/eg_finder_b8/final.def check-floorplan-final"
says = "VIOLATION: no spare INVx2_ASAP7_75t_L"

[[fault]]
name = "scan_enable_branch_cut"
build = "NETLIST=build/eg_finder_b8/final.v OUT=build/eg_finder_b8/final.v openroad -exit -no_init -threads 4 tests/faults/scan_enable_branch_cut.tcl"
command = "make GRADE=b8 -o build/eg_finder_b8/final.v scan-flush"
says = "scan flush: chain 7 after"
needs = ["build/eg_finder_b8/final.v"]

[[fault]]
name = "sorter_busy_without_reset"
patch = "tests/faults/sorter_busy_without_reset.patch"
command = "make GRADE=b8 reset-check"
says = "unknown core output"

[[fault]]
name = "signal_on_reserved_track"
build = "DEF=build/eg_finder_b8/final.def OUT=build/eg_finder_b8/final.def openroad -exit -no_init -threads 4 tests/cases/signal_on_reserved_track.tcl"
command = "make GRADE=b8 -o build/eg_finder_b8/final.def check-floorplan-final"
says = "VIOLATION: M7 reserved track 1212 at x 77.584 um has a wire of signal net"

[[fault]]
name = "signal_above_m7"
build = "DEF=build/eg_finder_b8/final.def OUT=build/eg_finder_b8/final.def LAYER=M8 openroad -exit -no_init -threads 4 tests/cases/signal_on_reserved_track.tcl"
command = "make GRADE=b8 -o build/eg_finder_b8/final.def check-floorplan-final"
says = "is routed on M8"

# The reset check runs on the netlist too, which make synthesizes again from
# the patched RTL of the copy, in seconds.
[[fault]]
name = "clock_gate_without_reset"
patch = "tests/faults/clock_gate_without_reset.patch"
command = "make GRADE=b8 reset-check"
says = "register u_slot_control.cfg[0] unknown at the end of the reset"

# At eight banks the unknown slot flag leaves the core outputs known, and is
# seen at the threshold load's clock gate.
[[fault]]
name = "slot_open_without_reset"
patch = "tests/faults/slot_open_without_reset.patch"
command = "make GRADE=b8 reset-check"
says = "clock gate u_slot_control.u_cfg_gate.u_icg output unknown"

[[fault]]
name = "read_done_holds_itself"
patch = "tests/faults/read_done_holds_itself.patch"
command = "make GRADE=b8 reset-check"
says = "clock gate u_bank_0.u_data_gate.u_icg has an unknown enable at the end of the reset"

# The enable check on a copy whose APB-side crossing reset asserts at once
[[fault]]
name = "crossing_reset_asynchronous"
patch = "tests/faults/crossing_reset_asynchronous.patch"
command = "make GRADE=b8 reset-enables"
says = "FAIL: rst_n: register u_status_sync.copies"

# The derivative's abstract with a candidate pin and a track pin exchanged,
# against the released abstract's pin sides
[[fault]]
name = "pins_swapped_in_abstract"
build = "python3 tests/cases/lef_pins_swapped.py build/eg_finder_b8/handoff/eg_finder.lef build/eg_finder_b8/handoff/eg_finder.lef cand_last track_last"
command = "make GRADE=b8 -o build/eg_finder_b8/handoff/eg_finder.lef compare-pin-sides"
says = "FAIL: pin cand_last is on the south edge on M5, the reference on the east edge on M4"
needs = ["build/eg_finder_b8/handoff/eg_finder.lef"]

# Committed hand-off views of the derivative, which make GRADE=b8
# views-update copies from make GRADE=b8 handoff
[[rebuilt]]
committed = "views/b8/eg_finder.lef"
built = "build/eg_finder_b8/handoff/eg_finder.lef"

[[rebuilt]]
committed = "views/b8/eg_finder_*.lib"
built = "build/eg_finder_b8/handoff/eg_finder_*.lib"

[[rebuilt]]
committed = "views/b8/eg_finder_*.sdc"
built = "build/eg_finder_b8/handoff/eg_finder_*.sdc"
