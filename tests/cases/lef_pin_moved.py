#!/usr/bin/env python3
import argparse
import re
import sys
from decimal import Decimal

RECT = re.compile(r"^(\s*RECT\s+)(\S+)(\s+)(\S+)(\s+)(\S+)(\s+)(\S+)(\s*;.*)$")


def edge_of(rect, size):
    x1, y1, x2, y2 = rect
    width, height = size
    edges = [side for side, touches in (("west", x1 == 0), ("east", x2 == width), ("south", y1 == 0),
                                        ("north", y2 == height)) if touches]
    return edges[0] if len(edges) == 1 else None


def shift(value, step):
    moved = Decimal(value) + step
    places = -Decimal(value).as_tuple().exponent
    return f"{moved:.{max(places, -step.as_tuple().exponent)}f}"


def main():
    parser = argparse.ArgumentParser(description="Move one pin of a LEF abstract by one pin pitch along its edge.")
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("pin")
    parser.add_argument("--pitch", type=Decimal, help="step in um (default: the least spacing of the edge's pins)")
    arguments = parser.parse_args()

    with open(arguments.input) as handle:
        lines = handle.read().split("\n")

    # Signal pin shapes
    size = None
    pins = {}
    pin = None
    supply = False
    layer = None
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["SIZE"] and len(words) >= 4:
            size = (Decimal(words[1]), Decimal(words[3]))
        elif words[:1] == ["PIN"]:
            pin, supply = words[1], False
        elif words[:1] == ["END"] and pin and words[1:2] == [pin]:
            pin = None
        elif pin and words[:1] == ["USE"] and words[1:2] and words[1] in ("POWER", "GROUND"):
            supply = True
        elif pin and words[:1] == ["LAYER"]:
            layer = words[1]
        elif pin and words[:1] == ["RECT"]:
            match = RECT.match(line)
            if not match:
                sys.exit(f"lef_pin_moved: line {number + 1} of {arguments.input} is not a plain RECT")
            rect = tuple(Decimal(match.group(index)) for index in (2, 4, 6, 8))
            pins.setdefault(pin, {"supply": False, "shapes": []})["shapes"].append((number, layer, rect))
            pins[pin]["supply"] = pins[pin]["supply"] or supply
    if size is None or arguments.pin not in pins:
        sys.exit(f"lef_pin_moved: {arguments.input} has no SIZE or no pin {arguments.pin}")

    target = pins[arguments.pin]["shapes"]
    edges = {edge_of(rect, size) for _, _, rect in target}
    layers = {layer for _, layer, _ in target}
    if len(edges) != 1 or None in edges or len(layers) != 1:
        sys.exit(f"lef_pin_moved: pin {arguments.pin} is not on one edge and one layer")
    edge = edges.pop()
    layer = layers.pop()
    axis = 1 if edge in ("west", "east") else 0

    # Pitch of the edge's pins on the same layer
    def centre(rect):
        return (rect[axis] + rect[axis + 2]) / 2
    others = []
    for name, pin in pins.items():
        if pin["supply"]:
            continue
        for _, other_layer, rect in pin["shapes"]:
            if other_layer == layer and edge_of(rect, size) == edge:
                others.append((centre(rect), name))
    step = arguments.pitch
    if step is None:
        positions = sorted({position for position, _ in others})
        gaps = [b - a for a, b in zip(positions, positions[1:]) if b > a]
        if not gaps:
            sys.exit(f"lef_pin_moved: no other pin on the {edge} edge's {layer} to take a pitch from")
        step = min(gaps)

    # Away from the nearest pin, and never onto another pin or off the edge
    own = centre(target[0][2])
    taken = {position for position, name in others if name != arguments.pin}
    for direction in (step, -step):
        moved = [rect[axis] + direction for _, _, rect in target] + [rect[axis + 2] + direction for _, _, rect in target]
        clear = all(abs(own + direction - position) >= step for position in taken)
        if min(moved) >= 0 and max(moved) <= size[axis] and clear:
            break
    else:
        sys.exit(f"lef_pin_moved: pin {arguments.pin} has no free place one pitch away")

    for number, _, _ in target:
        match = RECT.match(lines[number])
        groups = list(match.groups())
        for index in (axis * 2 + 1, axis * 2 + 5):
            groups[index] = shift(groups[index], direction)
        lines[number] = "".join(groups)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))
    along = ("y" if axis == 1 else "x")
    print(f"lef_pin_moved: {arguments.pin} on {layer} moved {direction:+f} um in {along} along the {edge} edge, "
          f"pitch {step} um, into {arguments.output}")


if __name__ == "__main__":
    main()
