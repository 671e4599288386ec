#!/usr/bin/env python3
# Pin edges and layers of an abstract against a reference abstract of another outline,
# with the order along each edge reported
import argparse
import re
import sys


def read_pins(path, macro):
    try:
        text = open(path).read()
    except OSError as error:
        raise SystemExit(f"compare_pin_sides: cannot read {path}: {error.strerror}")
    start = re.search(r"^MACRO\s+" + re.escape(macro) + r"\s*$", text, re.M)
    if not start:
        raise SystemExit(f"compare_pin_sides: {path} has no macro {macro}")
    body = text[start.end():text.index(f"END {macro}", start.end())]
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", body, re.M)
    if not size:
        raise SystemExit(f"compare_pin_sides: {path} gives {macro} no size")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, pin_text = match.groups()
        if re.search(r"USE\s+(POWER|GROUND)\s*;", pin_text):
            continue
        shapes = re.findall(r"LAYER\s+(\S+)\s*;\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)", pin_text)
        if len(shapes) != 1:
            raise SystemExit(f"compare_pin_sides: pin {name} of {path} has {len(shapes)} shapes, not one")
        layer, *corners = shapes[0]
        x1, y1, x2, y2 = (float(value) for value in corners)
        sides = [side for side, touches in (("west", x1 <= 0.0), ("east", x2 >= width), ("south", y1 <= 0.0),
                                            ("north", y2 >= height)) if touches]
        if len(sides) != 1:
            raise SystemExit(f"compare_pin_sides: pin {name} of {path} touches the edges {sides or 'none'}")
        position = (x1 + x2) / 2 if sides[0] in ("south", "north") else (y1 + y2) / 2
        pins[name] = (sides[0], layer, position)
    return width, height, pins


def order(pins):
    by_side = {}
    for name, (side, layer, position) in pins.items():
        by_side.setdefault(side, []).append((position, name))
    return {side: [name for position, name in sorted(entries)] for side, entries in by_side.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--macro", required=True)
    parser.add_argument("reference")
    parser.add_argument("abstract")
    arguments = parser.parse_args()

    reference_size = read_pins(arguments.reference, arguments.macro)
    abstract_size = read_pins(arguments.abstract, arguments.macro)
    reference, abstract = reference_size[2], abstract_size[2]
    failures = []
    for name in sorted(set(reference) ^ set(abstract)):
        failures.append(f"pin {name} is only in {arguments.reference if name in reference else arguments.abstract}")
    for name in sorted(set(reference) & set(abstract)):
        if reference[name][:2] != abstract[name][:2]:
            failures.append(f"pin {name} is on the {abstract[name][0]} edge on {abstract[name][1]}, "
                            f"the reference on the {reference[name][0]} edge on {reference[name][1]}")
    common = set(reference) & set(abstract)
    reference_order = order({name: reference[name] for name in common})
    abstract_order = order({name: abstract[name] for name in common if abstract[name][0] == reference[name][0]})

    print(f"pin_sides: reference {reference_size[0]:.3f} x {reference_size[1]:.3f} um, abstract "
          f"{abstract_size[0]:.3f} x {abstract_size[1]:.3f} um, {len(common)} signal pins in both")
    for side, names in sorted(reference_order.items()):
        kept = [name for name in names if name in abstract_order.get(side, [])]
        placed = abstract_order.get(side, [])
        if kept == placed:
            print(f"pin_sides: {side} edge, {len(placed)} pins, in the reference's order")
        else:
            same = sum(1 for one, other in zip(kept, placed) if one == other)
            first = next(index for index, (one, other) in enumerate(zip(kept, placed)) if one != other)
            print(f"pin_sides: {side} edge, {len(placed)} pins, {same} at the reference's place in the order, "
                  f"the first other at place {first} ({placed[first]} where the reference has {kept[first]})")
    for line in failures[:20]:
        print(f"FAIL: {line}")
    if failures:
        print(f"pin_sides: {len(failures)} differences")
        return 1
    print("pin_sides: every signal pin on the reference's edge and layer")
    return 0


sys.exit(main())
