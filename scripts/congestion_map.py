#!/usr/bin/env python3
# Congestion map of a global route, from its guides, as a PNG
#
# Each gcell gets the demand of its fullest routing layer: the nets whose
# guides cross its east edge (north edge on a vertical layer) on that layer,
# against the layer's tracks in the gcell less the global route adjustment
# (and the reserved third on M7). It is an estimate, since power straps and
# macro obstructions are not taken off the tracks. Macros are drawn as white
# outlines.
import argparse
import re
import struct
import sys
import zlib
from collections import defaultdict

import numpy


def read_def(path):
    units = None
    die = None
    tracks = {}
    macros = []
    with open(path) as handle:
        in_components = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("TRACKS"):
                words = line.split()
                # A layer can have several patterns of tracks (M2 has seven a row).
                density = tracks.setdefault(words[8], {})
                density[words[1]] = density.get(words[1], 0.0) + 1.0 / int(words[6])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components and "fakeregfile" in line:
                match = re.search(r"- (\S+) (fakeregfile_(\d+)x64) .*\( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    macros.append((match.group(2), int(match.group(4)), int(match.group(5)), match.group(6)))
    return units, die, tracks, macros


def read_lef_sizes(paths, units):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[name] = (round(float(width) * units), round(float(height) * units))
    return sizes


def read_directions(path):
    directions = {}
    with open(path) as handle:
        text = handle.read()
    for name, body in re.findall(r"LAYER (M\d+)\s+TYPE ROUTING ;(.*?)END \1", text, re.S):
        match = re.search(r"DIRECTION (\w+)", body)
        if match:
            directions[name] = match.group(1)
    return directions


def read_guides(path, layers):
    guides = defaultdict(list)
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if len(words) == 1 and words[0] not in "()":
                net = words[0]
            elif len(words) == 5 and words[4] in layers:
                guides[words[4]].append((net, int(words[0]), int(words[1]), int(words[2]), int(words[3])))
    return guides


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


# Blue at no demand through green and yellow to red at the capacity and above
RAMP = [(0.0, (20, 20, 90)), (0.4, (30, 140, 60)), (0.7, (230, 220, 40)), (0.9, (240, 120, 30)), (1.0, (220, 20, 20))]


def colour(share):
    share = min(max(share, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(RAMP, RAMP[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(round(a + part * (b - a)) for a, b in zip(low_colour, high_colour))
    return RAMP[-1][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--adjustment", type=float, default=0.25)
    parser.add_argument("--reserved-layer", default="M7")
    parser.add_argument("--scale", type=int, default=3)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    units, die, tracks, macros = read_def(arguments.def_file)
    sizes = read_lef_sizes(arguments.macro_lef, units)
    directions = read_directions(arguments.tech_lef)
    layers = [layer for layer in ("M2", "M3", "M4", "M5", "M6", "M7") if layer in tracks]
    guides = read_guides(arguments.guide, layers)

    # The gcell is the smallest guide box.
    gcell = min(min(x2 - x1, y2 - y1) for boxes in guides.values() for _, x1, y1, x2, y2 in boxes)
    columns = (die[2] - die[0] + gcell - 1) // gcell
    rows = (die[3] - die[1] + gcell - 1) // gcell
    worst = numpy.zeros((rows, columns))
    worst_layer = numpy.full((rows, columns), "", dtype=object)
    for layer in layers:
        axis = "Y" if directions.get(layer) == "HORIZONTAL" else "X"
        capacity = gcell * tracks[layer][axis] * (1.0 - arguments.adjustment)
        if layer == arguments.reserved_layer:
            capacity *= 2.0 / 3.0
        # A net uses a track of the layer on each gcell edge that its guide
        # crosses in the layer's direction; a guide of one gcell is a via.
        demand = numpy.zeros((rows, columns))
        seen = set()
        for net, x1, y1, x2, y2 in guides[layer]:
            row_range = range((y1 - die[1]) // gcell, (y2 - die[1] + gcell - 1) // gcell)
            column_range = range((x1 - die[0]) // gcell, (x2 - die[0] + gcell - 1) // gcell)
            if axis == "Y":
                edges = [(row, column) for row in row_range for column in column_range[:-1]]
            else:
                edges = [(row, column) for row in row_range[:-1] for column in column_range]
            for row, column in edges:
                key = (net, row, column)
                if key not in seen:
                    seen.add(key)
                    demand[row, column] += 1
        share = demand / capacity
        fuller = share > worst
        worst[fuller] = share[fuller]
        worst_layer[fuller] = layer

    scale = arguments.scale
    pixels = numpy.zeros((rows * scale, columns * scale, 3))
    for row in range(rows):
        for column in range(columns):
            pixels[(rows - 1 - row) * scale:(rows - row) * scale, column * scale:(column + 1) * scale] = \
                colour(worst[row, column])
    for master, x, y, orient in macros:
        width, height = sizes.get(master, (0, 0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left = (x - die[0]) * scale // gcell
        right = (x + width - die[0]) * scale // gcell
        bottom = rows * scale - 1 - (y - die[1]) * scale // gcell
        top = rows * scale - 1 - (y + height - die[1]) * scale // gcell
        pixels[top:bottom + 1, [left, min(right, columns * scale - 1)]] = 255
        pixels[[top, bottom], left:right + 1] = 255
    write_png(arguments.out, pixels)

    over = worst > 1.0
    hot = numpy.unravel_index(numpy.argmax(worst), worst.shape)
    print(f"congestion_map: {columns} x {rows} gcells of {gcell / units:.2f} um, "
          f"{100.0 * over.sum() / over.size:.2f}% over the estimated capacity, "
          f"{100.0 * (worst > 0.8).sum() / worst.size:.2f}% over 80%, "
          f"fullest {100.0 * worst[hot]:.0f}% on {worst_layer[hot]} at "
          f"({(die[0] + hot[1] * gcell) / units:.1f}, {(die[1] + hot[0] * gcell) / units:.1f}) um")
    for layer in layers:
        mask = worst_layer == layer
        print(f"congestion_map: {layer} fullest in {100.0 * (mask & (worst > 0.8)).sum() / worst.size:.2f}% "
              f"of the die over 80%")


if __name__ == "__main__":
    sys.exit(main())
