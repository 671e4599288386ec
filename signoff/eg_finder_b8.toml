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
reason = "both resets are asserted asynchronously and released through reset_sync in every clock domain that they clear"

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
