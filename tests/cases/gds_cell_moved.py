# A copy of a GDS whose first logic cell in the top cell is moved one placement site east
import re

import klayout.db as db

SITE_UM = 0.054

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
moved = None
for instance in top.each_inst():
    if re.match(r"(INV|BUF|NAND|NOR|AND|OR|AO|OA|DFF|SDF)\w*_ASAP7_75t_", instance.cell.name):
        moved = instance
        break
if moved is None:
    raise RuntimeError(f"gds_cell_moved: {gds} has no logic cell in its top cell")

before = moved.dcplx_trans
moved.dcplx_trans = db.DCplxTrans(db.DVector(SITE_UM, 0)) * before
print(f"gds_cell_moved: {moved.cell.name} at {before.disp} moves to {moved.dcplx_trans.disp}")
layout.write(out)
