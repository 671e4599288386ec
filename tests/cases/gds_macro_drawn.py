# A hand-off GDS with a shape drawn inside the register file's empty cell
import klayout.db as db

layout = db.Layout()
layout.read(gds)
cell = layout.cell(macro)
cell.shapes(layout.layer(19, 0)).insert(db.Box(0, 0, 1000, 1000))
layout.write(out)
