#!/usr/bin/env python3
import argparse
import bisect
import collections
import os
import re
import sys
from decimal import Decimal, InvalidOperation

RESERVED_LAYER = "M7"
POWER_LAYERS = ("M8", "M9")
TECH_LEF = "lef/asap7_tech_1x_201209.lef"
TRACKS_SCRIPT = "openRoad/make_tracks.tcl"
PRINTED = 20

HEADER_KEYWORDS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ", "FIXEDMASK")
PIN_KEYWORDS = ("DIRECTION", "USE", "SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                "MUSTJOIN")


class Unreadable(Exception):
    pass


# Tokens
# Quoted strings may span lines (the tech LEF's LEF58 properties do).
TOKEN = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;"#]+|"')


class Stream:
    def __init__(self, path):
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error.strerror}")
        self.path = path
        self.words = []
        self.lines = []
        line = 1
        last = 0
        for match in TOKEN.finditer(text):
            line += text.count("\n", last, match.start())
            last = match.start()
            word = match.group()
            if word.startswith("#"):
                continue
            if word == '"':
                raise Unreadable(f"{path}:{line}: a quote that is never closed")
            self.words.append(word)
            self.lines.append(line)
        self.position = 0

    def done(self):
        return self.position >= len(self.words)

    def line(self):
        index = min(self.position, len(self.lines) - 1)
        return self.lines[index] if self.lines else 0

    def fail(self, message):
        raise Unreadable(f"{self.path}:{self.line()}: {message}")

    def peek(self):
        if self.done():
            self.fail("unexpected end of file")
        return self.words[self.position]

    def next(self):
        word = self.peek()
        self.position += 1
        return word

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def skip_block(self, name):
        while True:
            word = self.next()
            if word == "END" and not self.done() and self.peek() == name:
                self.position += 1
                return

    def end(self, name):
        line = self.line()
        if self.next() != "END" or self.next() != name:
            raise Unreadable(f"{self.path}:{line}: expected END {name}")


def number(stream, word):
    try:
        value = Decimal(word)
    except InvalidOperation:
        stream.fail(f"expected a number, found {word}")
    if not value.is_finite():
        stream.fail(f"expected a number, found {word}")
    return value


def text(value):
    return format(value.normalize(), "f")


def numbers(stream, words):
    return [number(stream, word) for word in words if word not in ("(", ")")]


# Shapes
def points(values):
    if len(values) % 2:
        raise ValueError
    return [(values[index], values[index + 1]) for index in range(0, len(values), 2)]


def ring(corners):
    candidates = []
    for order in (corners, corners[::-1]):
        for start in range(len(order)):
            candidates.append(tuple(order[start:] + order[:start]))
    return min(candidates)


def read_shape(stream, keyword, words, width):
    mask = None
    if words and words[0] == "MASK":
        if len(words) < 2:
            stream.fail(f"{keyword} MASK without a number")
        mask = words[1]
        words = words[2:]
    if words and words[0] == "ITERATE":
        stream.fail(f"{keyword} ITERATE is not read by this check")
    if keyword == "VIA":
        if len(words) < 3:
            stream.fail("VIA needs a point and a name")
        values = numbers(stream, words[:-1])
        if len(values) != 2:
            stream.fail("VIA needs a point and a name")
        return ("VIA", mask, tuple(values), words[-1])
    values = numbers(stream, words)
    try:
        corners = points(values)
    except ValueError:
        stream.fail(f"{keyword} with an odd count of coordinates")
    if keyword == "RECT":
        if len(corners) != 2:
            stream.fail("RECT needs two points")
        (x1, y1), (x2, y2) = corners
        return ("RECT", mask, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if keyword == "POLYGON":
        if len(corners) < 3:
            stream.fail("POLYGON needs three points or more")
        return ("POLYGON", mask, ring(corners))
    if width is None:
        stream.fail("PATH without a WIDTH before it")
    if len(corners) < 1:
        stream.fail("PATH needs a point")
    return ("PATH", mask, min(tuple(corners), tuple(corners[::-1])), width)


def only_in(count, items, label):
    listed = f" ({', '.join(items)})" if items else ""
    return f"{count} only in {label}{listed}"


def shape_text(layer, shape):
    kind, mask = shape[0], shape[1]
    words = [layer[0], *layer[1]] if layer else []
    words.append(kind)
    if mask is not None:
        words += ["MASK", mask]
    if kind == "RECT":
        words += [text(value) for value in shape[2]]
    elif kind == "VIA":
        words += [text(value) for value in shape[2]] + [shape[3]]
    else:
        words += [text(value) for corner in shape[2] for value in corner]
        if kind == "PATH":
            words += ["WIDTH", text(shape[3])]
    return " ".join(words)


def bounds(shape):
    kind = shape[0]
    if kind == "RECT":
        return shape[2]
    xs = [corner[0] for corner in shape[2]]
    ys = [corner[1] for corner in shape[2]]
    half = shape[3] / 2 if kind == "PATH" else 0
    return (min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half)


# Geometry lists of a port or of the obstructions, up to their END
def read_geometry(stream, owner):
    layer = None
    width = None
    shapes = []
    port_class = None
    while True:
        keyword = stream.peek()
        if keyword == "END":
            stream.next()
            return shapes, port_class
        keyword = stream.next()
        words = stream.statement()
        if keyword == "LAYER":
            if not words:
                stream.fail("LAYER without a name")
            attributes = []
            rest = words[1:]
            while rest:
                if rest[0] == "EXCEPTPGNET":
                    attributes.append("EXCEPTPGNET")
                    rest = rest[1:]
                elif rest[0] in ("SPACING", "DESIGNRULEWIDTH") and len(rest) >= 2:
                    attributes += [rest[0], text(number(stream, rest[1]))]
                    rest = rest[2:]
                else:
                    stream.fail(f"LAYER {words[0]} with {' '.join(rest)}, which this check does not read")
            layer = (words[0], tuple(attributes))
            width = None
        elif keyword == "WIDTH":
            if len(words) != 1:
                stream.fail("WIDTH needs one value")
            width = number(stream, words[0])
        elif keyword in ("RECT", "POLYGON", "PATH"):
            if layer is None:
                stream.fail(f"{keyword} before any LAYER in {owner}")
            shapes.append((layer, read_shape(stream, keyword, words, width)))
        elif keyword == "VIA":
            shapes.append((None, read_shape(stream, keyword, words, width)))
        elif keyword == "CLASS" and owner != "OBS":
            port_class = tuple(words)
        else:
            stream.fail(f"{keyword} in {owner}, which this check does not read")


def read_pin(stream, name):
    pin = {"attributes": {}, "ports": [], "ignored": collections.Counter()}
    while True:
        if stream.peek() == "END":
            stream.end(name)
            return pin
        keyword = stream.next()
        if keyword == "PORT":
            shapes, port_class = read_geometry(stream, f"pin {name}")
            pin["ports"].append((port_class, tuple(sorted(shapes, key=lambda item: shape_text(*item)))))
        elif keyword in PIN_KEYWORDS:
            if keyword in pin["attributes"]:
                stream.fail(f"pin {name} states {keyword} twice")
            pin["attributes"][keyword] = tuple(stream.statement())
        elif keyword == "PROPERTY" or keyword.startswith("ANTENNA"):
            stream.statement()
            pin["ignored"][keyword] += 1
        else:
            stream.fail(f"{keyword} in pin {name}, which this check does not read")


def read_macro(stream, name):
    macro = {"name": name, "header": {}, "pins": {}, "obstructions": [], "ignored": collections.Counter()}
    while True:
        if stream.peek() == "END":
            stream.end(name)
            break
        line = stream.line()
        keyword = stream.next()
        if keyword == "PIN":
            pin_name = stream.next()
            if pin_name in macro["pins"]:
                stream.fail(f"pin {pin_name} is given twice")
            macro["pins"][pin_name] = read_pin(stream, pin_name)
        elif keyword == "OBS":
            shapes, _ = read_geometry(stream, "OBS")
            macro["obstructions"] += shapes
        elif keyword in HEADER_KEYWORDS:
            if keyword in macro["header"]:
                stream.fail(f"{keyword} is given twice")
            macro["header"][keyword] = header_value(stream, keyword, stream.statement())
        elif keyword == "DENSITY":
            while stream.next() != "END":
                pass
            macro["ignored"][keyword] += 1
        elif keyword == "PROPERTY":
            stream.statement()
            macro["ignored"][keyword] += 1
        else:
            raise Unreadable(f"{stream.path}:{line}: {keyword} in macro {name}, which this check does not read")
    if "SIZE" not in macro["header"]:
        raise Unreadable(f"{stream.path}: macro {name} has no SIZE")
    macro["header"].setdefault("ORIGIN", (Decimal(0), Decimal(0)))
    return macro


def header_value(stream, keyword, words):
    if keyword == "SIZE":
        if len(words) != 3 or words[1] != "BY":
            stream.fail("SIZE is not of the form SIZE width BY height")
        return (number(stream, words[0]), number(stream, words[2]))
    if keyword == "ORIGIN":
        values = numbers(stream, words)
        if len(values) != 2:
            stream.fail("ORIGIN needs one point")
        return tuple(values)
    if keyword == "FOREIGN":
        if not words:
            stream.fail("FOREIGN without a name")
        rest = [word for word in words[1:] if word not in ("(", ")")]
        if len(rest) not in (0, 2, 3):
            stream.fail(f"FOREIGN {' '.join(words)} is not read by this check")
        point = tuple(numbers(stream, rest[:2])) if rest else (Decimal(0), Decimal(0))
        orient = rest[2] if len(rest) == 3 else "N"
        return (words[0], point, orient)
    if keyword == "SYMMETRY":
        return frozenset(words)
    return tuple(words)


def header_text(keyword, value):
    if value is None:
        return "none"
    if keyword == "SIZE":
        return f"{text(value[0])} BY {text(value[1])}"
    if keyword == "ORIGIN":
        return " ".join(text(item) for item in value)
    if keyword == "FOREIGN":
        return f"{value[0]} {text(value[1][0])} {text(value[1][1])} {value[2]}"
    if keyword == "SYMMETRY":
        return " ".join(sorted(value))
    return " ".join(value)


def read_abstract(path, wanted):
    stream = Stream(path)
    found = None
    while not stream.done():
        keyword = stream.next()
        if keyword == "MACRO":
            name = stream.next()
            if name != wanted:
                stream.skip_block(name)
            elif found:
                stream.fail(f"macro {name} is given twice")
            else:
                found = read_macro(stream, name)
        elif keyword == "END":
            if stream.next() == "LIBRARY":
                break
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
            stream.skip_block(keyword)
        elif keyword in ("SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "ARRAY"):
            stream.skip_block(stream.next())
        else:
            stream.statement()
    if found is None:
        raise Unreadable(f"{path} has no macro {wanted}")
    return found


# Rules of the reserved layer
def read_layer_rules(path, layer):
    stream = Stream(path)
    rules = None
    while not stream.done():
        keyword = stream.next()
        if keyword == "LAYER":
            name = stream.next()
            if name != layer:
                stream.skip_block(name)
                continue
            rules = {"width": None, "spacing": None, "table": None, "direction": None}
            while not (stream.peek() == "END" and stream.words[stream.position + 1:stream.position + 2] == [name]):
                keyword = stream.next()
                words = stream.statement()
                if keyword == "WIDTH" and len(words) == 1:
                    rules["width"] = number(stream, words[0])
                elif keyword == "SPACING" and len(words) == 1:
                    rules["spacing"] = number(stream, words[0])
                elif keyword == "DIRECTION":
                    rules["direction"] = words[0] if words else None
                elif keyword == "SPACINGTABLE" and words and words[0] == "PARALLELRUNLENGTH":
                    rules["table"] = spacing_table(stream, words[1:])
            stream.end(name)
            break
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
            stream.skip_block(keyword)
        elif keyword in ("SITE", "VIA", "VIARULE", "NONDEFAULTRULE", "MACRO", "ARRAY"):
            stream.skip_block(stream.next())
        elif keyword == "END":
            stream.next()
        else:
            stream.statement()
    if rules is None:
        raise Unreadable(f"{path} has no layer {layer}")
    if rules["width"] is None or (rules["spacing"] is None and rules["table"] is None):
        raise Unreadable(f"{path}: layer {layer} has no WIDTH or no SPACING")
    if rules["direction"] != "VERTICAL":
        raise Unreadable(f"{path}: layer {layer} is not vertical, which this check assumes")
    return rules


def spacing_table(stream, words):
    if "WIDTH" not in words:
        stream.fail("SPACINGTABLE without a WIDTH row")
    first = words.index("WIDTH")
    lengths = numbers(stream, words[:first])
    rows = []
    row = None
    for word in words[first:]:
        if word == "WIDTH":
            row = []
            rows.append(row)
        else:
            row.append(number(stream, word))
    for row in rows:
        if len(row) != len(lengths) + 1:
            stream.fail("SPACINGTABLE row does not match its lengths")
    return lengths, [(row[0], row[1:]) for row in rows]


# A rule of the table applies once the wider width and the run both exceed
# its entry, as the router reads it.
def required_spacing(rules, width, run):
    if rules["table"] is None:
        return rules["spacing"]
    lengths, rows = rules["table"]
    spacings = rows[0][1]
    for row_width, row_spacings in rows[1:]:
        if width > row_width:
            spacings = row_spacings
    column = 0
    for index, length in enumerate(lengths[1:], 1):
        if run > length:
            column = index
    return spacings[column]


def read_tracks(path, layer):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    found = []
    for line in lines:
        words = line.split()
        if len(words) >= 2 and words[0] == "make_tracks" and words[1] == layer:
            options = dict(zip(words[2::2], words[3::2]))
            try:
                found.append((Decimal(options["-x_offset"]), Decimal(options["-x_pitch"])))
            except (KeyError, InvalidOperation):
                raise Unreadable(f"{path}: make_tracks {layer} has no -x_offset and -x_pitch")
    if len(found) != 1:
        raise Unreadable(f"{path}: {len(found)} make_tracks lines for {layer}, not one")
    return found[0]


# Free tracks of the reserved layer
# A track is free when a wire of the layer's width on it over the whole
# height of the macro keeps the layer's spacing from every obstruction and
# pin shape on the layer. An obstruction with DESIGNRULEWIDTH takes that width
# for its spacing, one with SPACING that spacing, any other its own width.
def layer_shapes(macro, layer):
    shapes = []
    everything = list(macro["obstructions"])
    for pin in macro["pins"].values():
        for _, port in pin["ports"]:
            everything += port
    for shape_layer, shape in everything:
        if shape_layer is None:
            raise Unreadable(f"macro {macro['name']} places via {shape[3]}, whose layers this check cannot see")
        if shape_layer[0] != layer:
            continue
        values = [item for item in shape_layer[1] if item != "EXCEPTPGNET"]
        attributes = dict(zip(values[::2], values[1::2]))
        box = bounds(shape)
        rule_width = Decimal(attributes["DESIGNRULEWIDTH"]) if "DESIGNRULEWIDTH" in attributes \
            else min(box[2] - box[0], box[3] - box[1])
        spacing = Decimal(attributes["SPACING"]) if "SPACING" in attributes else None
        shapes.append((box, rule_width, spacing))
    return shapes


def apart(rules, wire, wire_width, box, rule_width, fixed):
    dx = max(box[0] - wire[2], wire[0] - box[2])
    dy = max(box[1] - wire[3], wire[1] - box[3])
    width = max(wire_width, rule_width)
    if dx > 0 and dy > 0:
        spacing = fixed if fixed is not None else required_spacing(rules, width, Decimal(0))
        return dx * dx + dy * dy >= spacing * spacing
    if dx > 0:
        spacing = fixed if fixed is not None else required_spacing(rules, width, -dy)
        return dx >= spacing
    if dy > 0:
        spacing = fixed if fixed is not None else required_spacing(rules, width, -dx)
        return dy >= spacing
    return False


def free_tracks(macro, rules, offset, pitch):
    shapes = layer_shapes(macro, RESERVED_LAYER)
    if not shapes:
        raise Unreadable(f"macro {macro['name']} has no {RESERVED_LAYER} shape at all")
    origin_x, origin_y = macro["header"]["ORIGIN"]
    size_x, size_y = macro["header"]["SIZE"]
    width = rules["width"]
    largest = [rules["spacing"] or 0] + [fixed for _, _, fixed in shapes if fixed is not None]
    if rules["table"]:
        largest += [spacing for _, row in rules["table"][1] for spacing in row]
    reach = max(largest)
    shapes.sort(key=lambda item: item[0][0])
    starts = [item[0][0] for item in shapes]
    widest = max(item[0][2] - item[0][0] for item in shapes)
    free = []
    count = 0
    x = offset
    while x <= size_x:
        count += 1
        centre = x - origin_x
        wire = (centre - width / 2, -origin_y, centre + width / 2, size_y - origin_y)
        low = bisect.bisect_left(starts, wire[0] - reach - widest)
        high = bisect.bisect_right(starts, wire[2] + reach)
        if all(apart(rules, wire, width, box, rule_width, fixed) for box, rule_width, fixed in shapes[low:high]):
            free.append(x)
        x += pitch
    return free, count


def pattern(free, offset, pitch):
    indices = [int((x - offset) / pitch) for x in free]
    if len(indices) < 2:
        return "fewer than two"
    steps = {b - a for a, b in zip(indices, indices[1:])}
    if len(steps) == 1:
        return f"every {steps.pop()} tracks from track {indices[0]}"
    return f"irregular, steps {' '.join(str(step) for step in sorted(steps))}"


# Comparison
def compare(first, second, labels, rules, offset, pitch):
    failures = []

    for keyword in HEADER_KEYWORDS:
        values = [macro["header"].get(keyword) for macro in (first, second)]
        if values[0] != values[1]:
            failures.append(f"macro {keyword} differs: {header_text(keyword, values[0])} in {labels[0]}, "
                            f"{header_text(keyword, values[1])} in {labels[1]}")
    size = first["header"]["SIZE"]
    summary = [f"lef_compare: outline {text(size[0])} x {text(size[1])} um, origin "
               f"{header_text('ORIGIN', first['header']['ORIGIN'])}, "
               + ", ".join(f"{keyword} {header_text(keyword, first['header'].get(keyword))}"
                           for keyword in ("CLASS", "FOREIGN", "SYMMETRY"))]

    names = sorted(set(first["pins"]) | set(second["pins"]))
    compared = 0
    for name in names:
        pins = [macro["pins"].get(name) for macro in (first, second)]
        if pins[0] is None or pins[1] is None:
            failures.append(f"pin {name} is only in {labels[0] if pins[1] is None else labels[1]}")
            continue
        compared += 1
        for keyword in PIN_KEYWORDS:
            values = [" ".join(pin["attributes"].get(keyword, ("none",))) for pin in pins]
            if values[0] != values[1]:
                failures.append(f"pin {name} differs in {keyword}: {values[0]} in {labels[0]}, {values[1]} in {labels[1]}")
        ports = [collections.Counter(pin["ports"]) for pin in pins]
        if ports[0] != ports[1]:
            shapes = [collections.Counter((port_class, shape) for port_class, port in pin["ports"] for shape in port)
                      for pin in pins]
            only = [shapes[0] - shapes[1], shapes[1] - shapes[0]]
            if not only[0] and not only[1]:
                failures.append(f"pin {name} differs in how its shapes are grouped into ports")
            else:
                described = [only_in(sum(items.values()), [shape_text(*shape) for _, shape in list(items.elements())[:2]],
                                     label) for items, label in zip(only, labels)]
                failures.append(f"pin {name} differs in its port shapes: {described[0]}, {described[1]}")
    summary.append(f"lef_compare: {compared} pins compared in direction, use and port shapes "
                   f"({len(first['pins'])} in {labels[0]}, {len(second['pins'])} in {labels[1]})")

    tracks = []
    for macro, label in zip((first, second), labels):
        free, count = free_tracks(macro, rules, offset, pitch)
        tracks.append(free)
        summary.append(f"lef_compare: {RESERVED_LAYER} {len(free)} of {count} tracks free over the whole height in "
                       f"{label}, {pattern(free, offset, pitch)}")
    for free, label in zip(tracks, labels):
        if not free:
            failures.append(f"no {RESERVED_LAYER} track is free in {label}, so the reservation cannot be compared")
    for x in sorted(set(tracks[0]) ^ set(tracks[1])):
        free_in, blocked_in = (labels[0], labels[1]) if x in set(tracks[0]) else (labels[1], labels[0])
        failures.append(f"{RESERVED_LAYER} track at x {text(x)} is free in {free_in} and obstructed in {blocked_in}")

    counts = [collections.Counter(layer[0] if layer else "via" for layer, _ in macro["obstructions"])
              for macro in (first, second)]
    layers = sorted(set(counts[0]) | set(counts[1]), key=lambda name: (len(name), name))
    summary.append("lef_compare: OBS shapes by layer, " + labels[0] + " / " + labels[1] + ": "
                   + ", ".join(f"{layer} {counts[0][layer]}/{counts[1][layer]}" for layer in layers))
    for layer in POWER_LAYERS:
        shapes = [collections.Counter((shape_layer, shape) for shape_layer, shape in macro["obstructions"]
                                      if shape_layer and shape_layer[0] == layer) for macro in (first, second)]
        only = [shapes[0] - shapes[1], shapes[1] - shapes[0]]
        if only[0] or only[1]:
            described = [only_in(sum(items.values()), [shape_text(*item) for item in list(items.elements())[:2]], label)
                         for items, label in zip(only, labels)]
            failures.append(f"OBS on {layer} differs in its shapes: {described[0]}, {described[1]}")
    summary.append(f"lef_compare: OBS on {' and '.join(POWER_LAYERS)} compared shape for shape, {RESERVED_LAYER} "
                   f"by its free tracks, the other layers only counted")

    ignored = collections.Counter()
    for macro in (first, second):
        ignored += macro["ignored"]
        for pin in macro["pins"].values():
            ignored += pin["ignored"]
    if ignored:
        summary.append("lef_compare: not compared: " + ", ".join(f"{key} {value}" for key, value in sorted(ignored.items())))
    return summary, failures


def main():
    parser = argparse.ArgumentParser(description="Compare two LEF abstracts of one macro for the same slot.")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"),
                        help="platform folder with the tech LEF and make_tracks.tcl (default $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--printed", type=int, default=PRINTED, help="differences printed, 0 for all (default 20)")
    parser.add_argument("first")
    parser.add_argument("second")
    arguments = parser.parse_args()

    try:
        rules = read_layer_rules(os.path.join(arguments.platform, TECH_LEF), RESERVED_LAYER)
        offset, pitch = read_tracks(os.path.join(arguments.platform, TRACKS_SCRIPT), RESERVED_LAYER)
        macros = [read_abstract(path, arguments.macro) for path in (arguments.first, arguments.second)]
        labels = ["A", "B"]
        print(f"lef_compare: A {arguments.first}, B {arguments.second}, macro {arguments.macro}")
        print(f"lef_compare: {RESERVED_LAYER} tracks from {text(offset)} um every {text(pitch)} um, wire "
              f"{text(rules['width'])} um")
        summary, failures = compare(macros[0], macros[1], labels, rules, offset, pitch)
    except Unreadable as error:
        print(f"lef_compare: cannot compare: {error}")
        return 2

    for line in summary:
        print(line)
    printed = arguments.printed if arguments.printed > 0 else len(failures)
    for line in failures[:printed]:
        print(f"FAIL: {line}")
    if failures:
        shown = f", the first {printed} printed" if len(failures) > printed else ""
        print(f"lef_compare: {len(failures)} differences{shown}")
        return 1
    print(f"lef_compare: {arguments.first} and {arguments.second} agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
