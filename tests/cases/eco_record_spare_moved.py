# The ECO'd DEF with one used spare moved a site east
import os
import re

spare = "spare_20_NOR2x1_0"
site = 54
moved = 0
with open(os.environ["DEF"]) as source, open(os.environ["OUT"], "w") as out:
    for line in source:
        match = re.match(rf"^(\s*- {spare} \S+ \+ PLACED \( )(\d+)( .*)$", line)
        if match:
            line = f"{match.group(1)}{int(match.group(2)) + site}{match.group(3)}\n"
            moved += 1
        out.write(line)
if moved != 1:
    raise SystemExit(f"eco_record_spare_moved: {spare} found {moved} times")
