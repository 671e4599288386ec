# Two GDS files of the block compared layer by layer, for a change in metal alone
import os
import re
import sys
import time

import klayout.db as db

# ASAP7 GDS layers that a metal-only change may redraw: M1 to M7 and V1 to V6,
# drawing datatype only. Their pin and label datatypes hold the block's ports,
# which are frozen.
ROUTING = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7",
           21: "V1", 25: "V2", 35: "V3", 45: "V4", 55: "V5", 65: "V6"}


# Layer names from the kit's KLayout layer properties, for the report only
def layer_names():
    names = {}
    path = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/KLayout/asap7.lyp")
    if os.path.exists(path):
        text = open(path).read()
        for name, layer, datatype in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+)/(\d+)@", text):
            names[(int(layer), int(datatype))] = " ".join(name.split()[3:])
    return names


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def region(top, index):
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


def texts(top, index):
    found = set()
    if index is None:
        return found
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.add((text.string, text.x, text.y))
        shapes.next()
    return found


def main():
    start = time.time()
    layouts = []
    for path in (before, after):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    tops = [layout.top_cells() for layout in layouts]
    if any(len(cells) != 1 for cells in tops):
        print(f"FAIL: top cells {[[cell.name for cell in cells] for cells in tops]}, not one in each file")
        return 1
    top_before, top_after = tops[0][0], tops[1][0]
    if top_before.name != top_after.name or abs(layouts[0].dbu - layouts[1].dbu) > 1e-12:
        print(f"FAIL: top cell {top_before.name} at {layouts[0].dbu} um against {top_after.name} at {layouts[1].dbu} um")
        return 1
    dbu = layouts[0].dbu
    print(f"masks: {before} against {after}, top cell {top_before.name}, read in {time.time() - start:.1f} s")

    indexes = [{}, {}]
    for side, layout in enumerate(layouts):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            indexes[side][(info.layer, info.datatype)] = index
    names = layer_names()

    # Each layer flattened on both sides: the polygons of their XOR, and the
    # texts that only one side has
    failures = []
    changed = 0
    for key in sorted(set(indexes[0]) | set(indexes[1])):
        layer, datatype = key
        index_before = indexes[0].get(key)
        index_after = indexes[1].get(key)
        difference = region(top_before, index_before) ^ region(top_after, index_after)
        shapes = difference.count()
        area = difference.area() * dbu * dbu
        text_changes = len(texts(top_before, index_before) ^ texts(top_after, index_after))
        name = f"{layer}/{datatype} {names.get(key, ROUTING.get(layer, ''))}".strip()
        allowed = datatype == 0 and layer in ROUTING
        rule = "may differ" if allowed else "must be equal"
        if shapes == 0 and text_changes == 0:
            print(f"layer {name}: equal, {rule}")
            continue
        verb = "differs" if shapes == 1 else "differ"
        print(f"layer {name}: {plural(shapes, 'shape')} {verb} ({area:.4f} um2 of XOR), "
              f"{plural(text_changes, 'text')} on one side only, {rule}")
        if allowed:
            changed += 1
        else:
            failures.append(f"FAIL: layer {name} differs: {plural(shapes, 'shape')}, {plural(text_changes, 'text')}")

    print(f"masks: compared in {time.time() - start:.1f} s")
    for failure in failures:
        print(failure)
    if failures:
        print(f"compare_masks: {plural(len(failures), 'layer')} outside M1 to M7 and V1 to V6 differ")
        return 1
    print(f"compare_masks: only M1 to M7 and V1 to V6 differ ({plural(changed, 'layer')} changed)")
    return 0


sys.exit(main())
