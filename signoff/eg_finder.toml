include = "signoff/eg_finder.limits.toml"
design = "design.json"

[files]
synth = "build/eg_finder/synth.v"
def = "build/eg_finder/final.def"
gds = "build/eg_finder/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
