#!/usr/bin/env python3
# Used spares and rerouted nets of the functional ECO, base DEF against ECO'd DEF
import argparse
import os
import re
import sys
from pathlib import Path

SPARE_NAME = re.compile(r"^spare_(\d+)_(\w+?)_(\d+)$")
GROUP_LINE = re.compile(r"^functional_eco: group (\S+) on cluster (\d+),")
SPARE_LINE = re.compile(r"^functional_eco: spare (\S+) (\S+) \((\S+)\) at \(([-0-9.]+), ([-0-9.]+)\), "
                        r"([0-9.]+) um to the cells it joins: (.*)$")
ROUTED_LINE = re.compile(r"^functional_eco: (\d+) nets routed again: (.*)$")

# Logic of the spare kinds, by master prefix
FUNCTIONS = (
    ("INVx", "Y", "!A"),
    ("BUFx", "Y", "A"),
    ("NAND2x", "Y", "!(A & B)"),
    ("NOR2x", "Y", "!(A | B)"),
    ("AO21x", "Y", "(A1 & A2) | B"),
    ("OA21x", "Y", "(A1 | A2) & B"),
    ("AO22x", "Y", "(A1 & A2) | (B1 & B2)"),
    ("AOI22x", "Y", "!((A1 & A2) | (B1 & B2))"),
    ("DFFHQNx", "QN", "!D at the rising CLK"),
)


class RecordError(Exception):
    pass


# Technology LEF: routing and cut layers, and the layers of each via
def read_lef(path):
    layers = {}
    vias = {}
    layer = via = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None and len(words) == 2:
            layer = words[1]
        elif words[0] == "TYPE" and layer is not None:
            layers[layer] = words[1]
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = []
        elif words[0] == "LAYER" and via is not None:
            vias[via].append(words[1])
        elif words[0] == "END" and len(words) == 2:
            if words[1] == via:
                via = None
            elif words[1] == layer:
                layer = None
    return layers, vias


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text).split()
            text = []


# DEF: units, components and nets, with the routing of each net
def read_def(path, lef_layers, lef_vias, wanted_nets):
    units = None
    components = {}
    nets = {}
    vias = dict(lef_vias)
    section = None
    block = []
    with open(path) as source:
        for line in source:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                for name in ("VIAS", "COMPONENTS", "NETS"):
                    if line.startswith(name + " "):
                        section = name
                        block = []
                continue
            if line.startswith("END " + section):
                if section == "VIAS":
                    for words in statements(block):
                        vias[words[1]] = list(dict.fromkeys(word for word in words if word in lef_layers))
                elif section == "COMPONENTS":
                    for words in statements(block):
                        components[words[1]] = component(words)
                section = None
                continue
            if section == "NETS":
                block.append(line)
                if line.rstrip().endswith(";"):
                    text = " ".join(block)
                    block = []
                    words = text.split()
                    if words[1] in wanted_nets or "spare_" in text:
                        nets[words[1]] = net(words, lef_layers, vias, units)
            else:
                block.append(line)
    if units is None:
        raise RecordError(f"{path} has no UNITS line")
    if not components or not nets:
        raise RecordError(f"{path} has no COMPONENTS or NETS section")
    return units, components, nets


def component(words):
    master = words[2]
    place = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
            place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
    return master, place


def net(words, lef_layers, vias, units):
    pins = []
    index = 2
    while index < len(words) and words[index] == "(":
        pins.append((words[index + 1], words[index + 2]))
        index += 4
    lengths = {}
    cuts = {}
    layer = None
    last = None
    routed = False
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            routed = True
            layer = words[index + 1]
            last = None
            index += 2
        elif word in ("+", ";"):
            layer = None
            index += 1
        elif layer is None:
            index += 1
        elif word == "(":
            x = last[0] if words[index + 1] == "*" else int(words[index + 1])
            y = last[1] if words[index + 2] == "*" else int(words[index + 2])
            if last is not None:
                lengths[layer] = lengths.get(layer, 0) + abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
            index = words.index(")", index) + 1
        elif word == "RECT":
            index = words.index(")", index) + 1
        elif word == "VIRTUAL":
            last = None
            index += 1
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif word == "TAPER":
            index += 1
        elif word in vias:
            via_layers = vias[word]
            cut = [name for name in via_layers if lef_layers.get(name) == "CUT"]
            metal = [name for name in via_layers if lef_layers.get(name) == "ROUTING"]
            if len(cut) != 1 or len(metal) != 2 or layer not in metal:
                raise RecordError(f"via {word} on {layer} has layers {via_layers}")
            cuts[cut[0]] = cuts.get(cut[0], 0) + 1
            layer = metal[1] if layer == metal[0] else metal[0]
            index += 1
        elif word in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            index += 1
        else:
            raise RecordError(f"net {words[1]}: cannot read '{word}' in its routing")
    return {
        "pins": pins,
        "routed": routed and bool(lengths or cuts),
        "lengths": {name: value / units for name, value in lengths.items()},
        "cuts": cuts,
    }


# ECO log: groups, used spares with their pins, and the nets routed again
def read_log(path):
    groups = {}
    spares = {}
    routed = None
    for line in path.read_text().splitlines():
        match = GROUP_LINE.match(line)
        if match:
            groups[match.group(1)] = match.group(2)
        match = SPARE_LINE.match(line)
        if match:
            name, master, group, _, _, reach, pins = match.groups()
            connections = [pair.split("=", 1) for pair in pins.split()]
            spares[name] = {
                "master": master,
                "group": group,
                "reach": float(reach),
                "pins": {pin: net for pin, net in connections},
            }
        match = ROUTED_LINE.match(line)
        if match:
            routed = (int(match.group(1)), match.group(2).split())
    if not spares:
        raise RecordError(f"{path} names no used spare")
    if routed is None:
        raise RecordError(f"{path} has no line of nets routed again")
    return groups, spares, routed


def function(master):
    for prefix, output, expression in FUNCTIONS:
        if master.startswith(prefix):
            return f"{output} = {expression}"
    return "unknown"


def spare_pins(nets, spare):
    found = {}
    for name, record in nets.items():
        for instance, pin in record["pins"]:
            if instance == spare:
                found[pin] = name
    return found


def layer_text(record):
    if record is None:
        return "new", "", ""
    if not record["routed"]:
        return "0.0", "none", "0"
    order = sorted(record["lengths"], key=lambda name: int(re.sub(r"\D", "", name) or 0))
    layers = ", ".join(f"{name} {record['lengths'][name]:.1f}" if record["lengths"][name] >= 0.05 else f"{name} <0.1"
                       for name in order if record["lengths"][name] > 0)
    vias = sum(record["cuts"].values())
    return f"{sum(record['lengths'].values()):.1f}", layers or "vias only", str(vias)


def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    return "\n".join(lines)


def main():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", type=Path, required=True, help="base DEF (release 1.2.1)")
    parser.add_argument("--eco", type=Path, required=True, help="DEF after the functional ECO")
    parser.add_argument("--log", type=Path, required=True, help="log of the functional ECO stage")
    parser.add_argument("--lef", type=Path, default=platform / "lef" / "asap7_tech_1x_201209.lef")
    parser.add_argument("--out", type=Path, help="also write the record here")
    arguments = parser.parse_args()

    failures = []
    try:
        for path in (arguments.base, arguments.eco, arguments.log, arguments.lef):
            if not path.is_file():
                raise RecordError(f"{path} is missing")
        groups, spares, (routed_count, routed_nets) = read_log(arguments.log)
        lef_layers, lef_vias = read_lef(arguments.lef)
        wanted = set(routed_nets)
        base_units, base_cells, base_nets = read_def(arguments.base, lef_layers, lef_vias, wanted)
        eco_units, eco_cells, eco_nets = read_def(arguments.eco, lef_layers, lef_vias, wanted)
    except (RecordError, OSError, ValueError, IndexError) as error:
        print(f"FAIL: eco_record cannot run: {error}")
        return 1
    if base_units != eco_units:
        failures.append(f"the DEFs have {base_units} and {eco_units} units a micron")
    if routed_count != len(routed_nets):
        failures.append(f"the log counts {routed_count} nets routed again but lists {len(routed_nets)}")

    # Used spares
    place_rows = []
    logic_rows = []
    for name in spares:
        spare = spares[name]
        match = SPARE_NAME.match(name)
        cluster = match.group(1) if match else "?"
        if not match:
            failures.append(f"{name} is not named as a spare")
        before = base_cells.get(name)
        after = eco_cells.get(name)
        if before is None or after is None:
            failures.append(f"{name} is missing from the {'base' if before is None else 'ECO'} DEF")
            continue
        (base_master, base_place), (eco_master, eco_place) = before, after
        where = []
        for place in (base_place, eco_place):
            where.append("unplaced" if place is None else
                         f"({place[0] / base_units:.3f}, {place[1] / base_units:.3f}) {place[2]}")
        status = "same"
        if base_master != eco_master:
            failures.append(f"{name} resized from {base_master} to {eco_master}")
            status = "resized"
        if base_master != spare["master"]:
            failures.append(f"{name} is {base_master} in the base DEF, the log says {spare['master']}")
        if base_place != eco_place:
            failures.append(f"{name} moved from {where[0]} to {where[1]}")
            status = "moved" if status == "same" else status + ", moved"
        place_rows.append([name, cluster, base_master, where[0], where[1], status])

        # Pins against the DEFs: tied and open in the base, as the log says after
        base_pins = spare_pins(base_nets, name)
        tie = f"spare_{cluster}_low"
        untied = sorted(pin for pin, net_name in base_pins.items() if net_name != tie)
        if untied:
            failures.append(f"{name} was not a free spare in the base: {' '.join(untied)} off {tie}")
        eco_pins = {pin: net_name for pin, net_name in spare_pins(eco_nets, name).items() if net_name != tie}
        if eco_pins != spare["pins"]:
            failures.append(f"{name} connects {eco_pins} in the ECO DEF, the log says {spare['pins']}")
        nets = " ".join(f"{pin}={net_name}" for pin, net_name in spare["pins"].items())
        logic_rows.append([name, spare["group"], function(spare["master"]), nets,
                           f"{spare['reach']:.1f}"])

    # Rerouted nets
    net_rows = []
    open_nets = []
    totals = [0.0, 0.0]
    for name in sorted(routed_nets):
        before = base_nets.get(name)
        after = eco_nets.get(name)
        if after is None:
            failures.append(f"net {name} is not in the ECO DEF")
            continue
        connections = len(after["pins"])
        if not after["routed"]:
            if connections >= 2:
                failures.append(f"net {name} has {connections} connections and no routing in the ECO DEF")
            else:
                open_nets.append(name)
        before_text = layer_text(before)
        after_text = layer_text(after)
        if before is not None and before["routed"]:
            totals[0] += sum(before["lengths"].values())
        if after["routed"]:
            totals[1] += sum(after["lengths"].values())
        net_rows.append([name, connections, *before_text, *after_text])
    net_rows.append(["total", "", f"{totals[0]:.1f}", "", "", f"{totals[1]:.1f}", "", ""])

    output = [
        f"ECO record of {arguments.eco} against {arguments.base}, log {arguments.log}",
        "",
        table("Used spares, placement in the base and the ECO'd DEF (um)",
              ["Spare", "Cluster", "Master", "Base", "ECO", "Check"], place_rows),
        table("Used spares, logic and nets as the ECO log gives them (reach in um to the cells joined)",
              ["Spare", "Group", "Function", "Nets", "Reach"], logic_rows),
        table("Nets routed again, wire in um and vias, before and after",
              ["Net", "Pins", "Before", "Layers before", "Vias", "After", "Layers after", "Vias"], net_rows),
    ]
    if open_nets:
        output.append(f"Left with one pin and no wire, as expected for a driver whose sink moved: {' '.join(open_nets)}")
        output.append("")
    output.extend(f"FAIL: {failure}" for failure in failures)
    if failures:
        output.append(f"eco_record: FAIL, {len(failures)} fault{'s' if len(failures) > 1 else ''}")
    else:
        output.append(f"eco_record: PASS, {len(place_rows)} spares in place with their masters, "
                      f"{len(net_rows) - 1 - len(open_nets)} of {len(routed_nets)} nets routed "
                      f"({len(open_nets)} left with one pin)")
    text = "\n".join(output)
    print(text)
    if arguments.out:
        arguments.out.write_text(text + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
