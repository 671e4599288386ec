# The hand-off GDS: its top cell against the abstract, and the register files as empty cells
import re
import sys

import klayout.db as db


def fail(message):
    print(f"FAIL: {message}")
    return 1


def main():
    layout = db.Layout()
    layout.read(gds)
    failures = 0

    lef_text = open(lef).read()
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", lef_text, re.M)
    macro_name = re.search(r"^MACRO\s+(\S+)", lef_text, re.M)
    if not size or not macro_name:
        return fail(f"{lef} gives no macro and size")
    width, height = float(size.group(1)), float(size.group(2))

    # Top cell
    tops = [cell for cell in layout.top_cells()]
    if len(tops) != 1 or tops[0].name != macro_name.group(1):
        return fail(f"top cells {[cell.name for cell in tops]}, not {macro_name.group(1)} alone")
    top = tops[0]
    box = top.dbbox()
    print(f"gds: top cell {top.name}, {box.width():.3f} x {box.height():.3f} um from {box.left:.3f} {box.bottom:.3f}")
    if box.left < -1e-6 or box.bottom < -1e-6 or box.right > width + 1e-6 or box.top > height + 1e-6:
        failures += fail(f"the layout reaches beyond the abstract's {width} x {height} um")

    # Register files
    # The macro variable names one master, or several with commas.
    macros = macro.split(",")
    netlist_text = open(netlist).read()
    for master in macros:
        expected = len(re.findall(r"^\s*" + re.escape(master) + r"\s", netlist_text, re.M))
        cell = layout.cell(master)
        if cell is None:
            return fail(f"no cell {master}")
        placed = sum(1 for instance in top.each_inst() if instance.cell_index == cell.cell_index())
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        print(f"gds: {placed} instances of {master}, {expected} in the netlist; the cell holds {shapes} shapes "
              f"and {cell.child_cells()} cells")
        if placed != expected:
            failures += fail(f"{placed} instances of {master}, the netlist has {expected}")
        if shapes or cell.child_cells():
            failures += fail(f"cell {master} is not empty: {shapes} shapes, {cell.child_cells()} cells")

    # Every other cell has a layout
    empty = [other.name for other in layout.each_cell()
             if other.name not in macros and other.is_empty() and other.child_cells() == 0]
    print(f"gds: {layout.cells() - 1 - len(macros)} other cells, {len(empty)} of them empty")
    if empty:
        failures += fail(f"cells without layout: {', '.join(sorted(empty)[:5])}")

    if failures:
        print(f"check_gds: {failures} failures in {gds}")
        return 1
    print(f"check_gds: {gds} has the register files as empty cells and every other cell drawn")
    return 0


sys.exit(main())
