#!/usr/bin/env python3
# Copy of a netlist with its first INVx2 one size up
import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()
changed, count = re.subn(r"^(\s*)INVx2_ASAP7_75t_L(\s)", r"\1INVx3_ASAP7_75t_L\2", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"netlist_cell_resized: no INVx2_ASAP7_75t_L in {source}")
with open(target, "w") as handle:
    handle.write(changed)
print(f"netlist_cell_resized: first INVx2_ASAP7_75t_L of {source} is INVx3 in {target}")
