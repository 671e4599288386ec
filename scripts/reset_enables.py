#!/usr/bin/env python3
# Load and clock-gate enables that an asynchronously asserted reset reaches
import argparse
import itertools
import json
import os
import re
import subprocess
import sys
import time
from collections import defaultdict

X = 2
CELLS_FILE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "reset_enables_cells.v")


class CheckError(Exception):
    pass


# Combinational cells
# Each maps to its inputs, its output and its function on 0 and 1.
GATES = {
    "$_BUF_": (("A",), "Y", lambda a: a),
    "$_NOT_": (("A",), "Y", lambda a: 1 - a),
    "$_AND_": (("A", "B"), "Y", lambda a, b: a & b),
    "$_NAND_": (("A", "B"), "Y", lambda a, b: 1 - (a & b)),
    "$_OR_": (("A", "B"), "Y", lambda a, b: a | b),
    "$_NOR_": (("A", "B"), "Y", lambda a, b: 1 - (a | b)),
    "$_XOR_": (("A", "B"), "Y", lambda a, b: a ^ b),
    "$_XNOR_": (("A", "B"), "Y", lambda a, b: 1 - (a ^ b)),
    "$_ANDNOT_": (("A", "B"), "Y", lambda a, b: a & (1 - b)),
    "$_ORNOT_": (("A", "B"), "Y", lambda a, b: a | (1 - b)),
    "$_MUX_": (("A", "B", "S"), "Y", lambda a, b, s: b if s else a),
    "$_NMUX_": (("A", "B", "S"), "Y", lambda a, b, s: 1 - (b if s else a)),
    "$_AOI3_": (("A", "B", "C"), "Y", lambda a, b, c: 1 - ((a & b) | c)),
    "$_OAI3_": (("A", "B", "C"), "Y", lambda a, b, c: 1 - ((a | b) & c)),
    "$_AOI4_": (("A", "B", "C", "D"), "Y", lambda a, b, c, d: 1 - ((a & b) | (c & d))),
    "$_OAI4_": (("A", "B", "C", "D"), "Y", lambda a, b, c, d: 1 - ((a | b) & (c | d))),
    "AO22x1_ASAP7_75t_L": (("A1", "A2", "B1", "B2"), "Y", lambda a1, a2, b1, b2: (a1 & a2) | (b1 & b2)),
}

CLOCK_GATES = {"ICGx1_ASAP7_75t_R": ("CLK", "ENA", "SE", "GCLK")}

# Register files: clock pins, other inputs, outputs
MACROS = {
    name: (("rclk", "wclk"), ("raddr_in", "ren_in", "waddr_in", "wen_in", "wdata_in", "wmask_in"), ("rdata_out",))
    for name in ("fakeregfile_64x64", "fakeregfile_128x64")
}

PLAIN_FLOPS = {"$_DFF_P_", "$_DFF_N_"}
CLEAR_FLOP = re.compile(r"^\$_DFF_([PN])([PN])([01])_$")
LOAD_FLOP = re.compile(r"^\$_ALDFF_([PN])([PN])_$")


def ternary_tables(function, count):
    """Output and the inputs able to change it, for every 0/1/X input tuple."""
    values = {}
    relevant = {}
    for inputs in itertools.product((0, 1, X), repeat=count):
        open_pins = [i for i, v in enumerate(inputs) if v == X]
        outputs = set()
        mask = 0
        for fill in itertools.product((0, 1), repeat=len(open_pins)):
            full = list(inputs)
            for pin, v in zip(open_pins, fill):
                full[pin] = v
            result = function(*full)
            outputs.add(result)
            for pin in range(count):
                flipped = list(full)
                flipped[pin] = 1 - flipped[pin]
                if function(*flipped) != result:
                    mask |= 1 << pin
        values[inputs] = outputs.pop() if len(outputs) == 1 else X
        relevant[inputs] = mask
    return values, relevant


TABLES = {kind: ternary_tables(function, len(pins)) for kind, (pins, _, function) in GATES.items()}


# Netlist
def run_yosys(design, rtl_dir, work, yosys):
    with open(design) as handle:
        config = json.load(handle)
    files = []
    for name in config["files"]:
        if rtl_dir and name.startswith("rtl/"):
            name = os.path.join(rtl_dir, name[len("rtl/"):])
        if not os.path.isfile(name):
            raise CheckError(f"no RTL file {name}")
        files.append(name)
    defines = " ".join("-D" + define for define in config.get("defines") or [])
    top = config["top"]
    named = os.path.join(work, "named.json")
    netlist = os.path.join(work, "netlist.json")
    log = os.path.join(work, "yosys.log")

    # The registers keep their RTL names up to proc. Mapping splits them into
    # bits with made-up names, so the named netlist is written first.
    script = "; ".join([
        f"read_verilog -lib {CELLS_FILE}",
        f"read_slang --ignore-assertions {defines} {' '.join(files)} --top {top}",
        f"hierarchy -check -top {top}",
        "proc",
        "flatten",
        "opt_clean",
        f"write_json {named}",
        "memory",
        "opt_clean",
        "dffunmap",
        "techmap",
        "dffunmap",
        "opt_clean",
        f"write_json {netlist}",
    ])
    result = subprocess.run([yosys, "-q", "-l", log, "-p", script], stdout=subprocess.DEVNULL,
                            stderr=subprocess.DEVNULL)
    if result.returncode != 0:
        tail = ""
        if os.path.isfile(log):
            with open(log) as handle:
                lines = [line.strip() for line in handle if line.strip()]
            errors = [line for line in lines if " error: " in line or line.startswith("ERROR")]
            tail = (errors or lines[-1:] or [""])[0]
        raise CheckError(f"Yosys exited {result.returncode}: {tail} (see {log})")
    with open(named) as handle:
        named_design = json.load(handle)
    with open(netlist) as handle:
        mapped = json.load(handle)
    if top not in mapped["modules"]:
        raise CheckError(f"no module {top} in the mapped netlist")
    return config, named_design["modules"][top], mapped["modules"][top]


def register_names(named):
    """Name of the RTL register and bit for each (wire, bit) of the named netlist."""
    wires = defaultdict(list)
    for wire, entry in named["netnames"].items():
        if entry.get("hide_name"):
            continue
        for index, bit in enumerate(entry["bits"]):
            if isinstance(bit, int):
                wires[bit].append((wire, index))
    names = {}
    for cell, entry in named["cells"].items():
        if entry["type"] not in ("$dff", "$adff", "$aldff", "$dffe", "$adffe", "$aldffe", "$sdff", "$sdffe",
                                 "$sdffce", "$dffsr", "$dffsre"):
            continue
        driver = cell[len("$driver$"):] if cell.startswith("$driver$") else cell
        for bit in entry["connections"]["Q"]:
            if not isinstance(bit, int):
                continue
            candidates = wires.get(bit, [])
            # The wire that the driver's name starts with is the register
            # itself. The others are ports and nets it drives.
            own = [(wire, index) for wire, index in candidates
                   if driver == wire or driver.startswith(wire + ".") or driver.startswith(wire + "[")]
            choice = max(own, key=lambda item: len(item[0])) if own else None
            for wire, index in candidates:
                names[(wire, index)] = choice[0] if choice else driver
    return names


class Netlist:
    def __init__(self, module, names):
        self.index = {"0": 0, "1": 1}
        self.size = 2
        self.names = names
        self.inputs = {}
        for port, entry in module["ports"].items():
            if entry["direction"] == "input":
                self.inputs[port] = [self.net(bit) for bit in entry["bits"]]
        self.wires = defaultdict(list)
        for wire, entry in module["netnames"].items():
            for index, bit in enumerate(entry["bits"]):
                if isinstance(bit, int):
                    self.wires[self.net(bit)].append((wire, index, entry.get("hide_name", 0)))

        self.nodes = []
        self.flops = []
        self.gates = []
        self.macros = []
        self.driver = {}
        unknown = defaultdict(int)
        for name, cell in module["cells"].items():
            kind = cell["type"]
            pins = {pin: [self.net(bit) for bit in bits] for pin, bits in cell["connections"].items()}
            if kind in GATES:
                inputs, output, _ = GATES[kind]
                self.add_node(kind, name, [pins[pin][0] for pin in inputs], pins[output][0])
            elif kind in PLAIN_FLOPS:
                self.flops.append({"name": name, "clock": pins["C"][0], "d": pins["D"][0], "q": pins["Q"][0]})
                self.driver[pins["Q"][0]] = ("flop", name)
            elif CLEAR_FLOP.match(kind):
                _, polarity, value = CLEAR_FLOP.match(kind).groups()
                active = 1 if polarity == "P" else 0
                self.add_node("clear", name, [pins["R"][0]], pins["Q"][0],
                              {"active": active, "value": int(value), "d": pins["D"][0], "clock": pins["C"][0]})
            elif LOAD_FLOP.match(kind):
                _, polarity = LOAD_FLOP.match(kind).groups()
                active = 1 if polarity == "P" else 0
                self.add_node("load", name, [pins["L"][0], pins["AD"][0]], pins["Q"][0],
                              {"active": active, "d": pins["D"][0], "clock": pins["C"][0]})
            elif kind in CLOCK_GATES:
                clock, enable, scan, gated = CLOCK_GATES[kind]
                self.gates.append({"name": name, "clock": pins[clock][0], "enable": pins[enable][0],
                                   "scan": pins[scan][0], "gated": pins[gated][0]})
                self.driver[pins[gated][0]] = ("gate", len(self.gates) - 1)
            elif kind in MACROS:
                clocks, inputs, outputs = MACROS[kind]
                for pin in clocks + inputs + outputs:
                    if pin not in pins:
                        raise CheckError(f"macro {name} has no pin {pin}")
                self.macros.append({"name": name, "clocks": {pin: pins[pin][0] for pin in clocks},
                                    "inputs": {pin: pins[pin] for pin in inputs}})
                for pin in outputs:
                    for bit in pins[pin]:
                        self.driver[bit] = ("macro", name)
            else:
                unknown[kind] += 1
        if unknown:
            listed = ", ".join(f"{kind} ({count})" for kind, count in sorted(unknown.items()))
            raise CheckError(f"cell types the check does not model: {listed}")
        self.order_nodes()

    def net(self, bit):
        if isinstance(bit, str):
            if bit in ("0", "1"):
                return self.index[bit]
            bit = "x"
        if bit not in self.index:
            self.index[bit] = self.size
            self.size += 1
        return self.index[bit]

    def add_node(self, kind, name, inputs, output, extra=None):
        if output in self.driver:
            raise CheckError(f"net of {name} has two drivers")
        self.driver[output] = ("node", len(self.nodes))
        self.nodes.append({"kind": kind, "name": name, "inputs": inputs, "output": output, **(extra or {})})

    def order_nodes(self):
        readers = defaultdict(list)
        waiting = []
        for number, node in enumerate(self.nodes):
            count = 0
            for bit in node["inputs"]:
                source = self.driver.get(bit)
                if source and source[0] == "node":
                    readers[source[1]].append(number)
                    count += 1
            waiting.append(count)
        ready = [number for number, count in enumerate(waiting) if count == 0]
        order = []
        while ready:
            number = ready.pop()
            order.append(number)
            for reader in readers[number]:
                waiting[reader] -= 1
                if waiting[reader] == 0:
                    ready.append(reader)
        if len(order) != len(self.nodes):
            stuck = [self.nodes[n]["name"] for n, count in enumerate(waiting) if count > 0][:5]
            raise CheckError(f"combinational loop through {', '.join(stuck)}")
        self.order = order

    # Three-valued simulation. Every net that no node drives stays X unless given.
    def simulate(self, given):
        values = [X] * self.size
        values[0] = 0
        values[1] = 1
        for bit, value in given.items():
            values[bit] = value
        for number in self.order:
            node = self.nodes[number]
            kind = node["kind"]
            inputs = tuple(values[bit] for bit in node["inputs"])
            if kind == "clear":
                value = node["value"] if inputs[0] == node["active"] else X
            elif kind == "load":
                value = inputs[1] if inputs[0] == node["active"] else X
            else:
                value = TABLES[kind][0][inputs]
            if node["output"] not in given:
                values[node["output"]] = value
        return values

    # Nets that the sources can change, with the held inputs at their values.
    # A gate input counts only where the other inputs leave it able to change
    # the output, so that a test-mode bypass held off does not carry the port.
    def reach(self, sources, held_values):
        reached = bytearray(self.size)
        for bit in sources:
            reached[bit] = 1
        for number in self.order:
            node = self.nodes[number]
            flags = [reached[bit] for bit in node["inputs"]]
            if not any(flags):
                continue
            if node["kind"] in ("clear", "load"):
                reached[node["output"]] = 1
                continue
            inputs = tuple(held_values[bit] for bit in node["inputs"])
            mask = TABLES[node["kind"]][1][inputs]
            if any(flag and mask >> pin & 1 for pin, flag in enumerate(flags)):
                reached[node["output"]] = 1
        return reached

    def clock_path(self, bit, cache):
        """Clock gates between a clock pin and its source, nearest first."""
        if bit in cache:
            return cache[bit]
        source = self.driver.get(bit)
        if source and source[0] == "gate":
            gate = self.gates[source[1]]
            path = [source[1]] + self.clock_path(gate["clock"], cache)
        elif any(bit in bits for bits in self.inputs.values()):
            path = []
        else:
            raise CheckError(f"clock net {self.describe(bit)} comes from neither a port nor a clock gate")
        cache[bit] = path
        return path

    def describe(self, bit):
        for wire, index, hidden in sorted(self.wires.get(bit, []), key=lambda item: (item[2], len(item[0]))):
            return f"{wire}[{index}]"
        return f"net {bit}"

    def register_name(self, bit, fallback):
        for wire, index, hidden in self.wires.get(bit, []):
            if (wire, index) in self.names:
                return self.names[(wire, index)]
        public = sorted((len(wire), wire) for wire, index, hidden in self.wires.get(bit, []) if not hidden)
        if public:
            return public[0][1]
        return fallback


# Check of one reset port
def check_port(netlist, port, active, held):
    if port not in netlist.inputs:
        raise CheckError(f"no input port {port}")
    held_values = {}
    for name, value in held.items():
        if name not in netlist.inputs:
            raise CheckError(f"no input port {name}")
        for bit in netlist.inputs[name]:
            held_values[bit] = value
    baseline = netlist.simulate(held_values)
    sources = set(netlist.inputs[port])
    reached = netlist.reach(sources, baseline)
    asserted_given = dict(held_values)
    for bit in sources:
        asserted_given[bit] = active
    asserted = netlist.simulate(asserted_given)

    # Clock gates
    gate_enable = []
    gate_reached = []
    for gate in netlist.gates:
        enable, scan = asserted[gate["enable"]], asserted[gate["scan"]]
        gate_enable.append(1 if 1 in (enable, scan) else (0 if enable == scan == 0 else X))
        gate_reached.append(bool(reached[gate["enable"]] or reached[gate["scan"]] or reached[gate["clock"]]))

    failures = []
    gate_failures = defaultdict(set)
    registers = defaultdict(lambda: {"bits": 0, "reasons": set()})
    cache = {}
    reached_registers = 0

    def gate_name(number):
        return netlist.gates[number]["name"]

    # Registers without an asynchronous reset
    for flop in netlist.flops:
        path = netlist.clock_path(flop["clock"], cache)
        on_path = [number for number in path if gate_reached[number]]
        clock_reached = reached[flop["clock"]] or any(reached[netlist.gates[n]["clock"]] for n in path)
        if not (reached[flop["d"]] or on_path or clock_reached):
            continue
        reached_registers += 1
        reasons = []
        if clock_reached:
            reasons.append("clock reached by the port")
        if asserted[flop["d"]] == X:
            reasons.append("D unknown")
        for number in path:
            if gate_enable[number] != 1 and (gate_reached[number] or reached[flop["d"]]):
                reasons.append(f"behind {gate_name(number)}, enable {'X' if gate_enable[number] == X else 0}")
        if reasons:
            name = netlist.register_name(flop["q"], flop["name"])
            registers[name]["bits"] += 1
            registers[name]["reasons"].update(reasons)
            for number in on_path:
                gate_failures[number].add(f"register {name}")

    # Registers with an asynchronous reset or load: the synchronizers' stages
    for node in netlist.nodes:
        if node["kind"] not in ("clear", "load"):
            continue
        control = node["inputs"][0]
        path = netlist.clock_path(node["clock"], cache)
        on_path = [number for number in path if gate_reached[number]]
        if not (reached[control] or reached[node["d"]] or on_path):
            continue
        reached_registers += 1
        if asserted[control] != node["active"]:
            name = netlist.register_name(node["output"], node["name"])
            registers[name]["bits"] += 1
            registers[name]["reasons"].add("asynchronous reset not asserted")

    # Register files hold what they stored, so no reached pin is cleared
    macro_pins = 0
    macro_failures = defaultdict(int)
    for macro in netlist.macros:
        for pin, bits in macro["inputs"].items():
            for bit in bits:
                if reached[bit]:
                    macro_pins += 1
                    macro_failures[(macro["name"], pin)] += 1
        for pin, bit in macro["clocks"].items():
            path = netlist.clock_path(bit, cache)
            on_path = [number for number in path if gate_reached[number]]
            if on_path or reached[bit]:
                macro_pins += 1
                macro_failures[(macro["name"], pin)] += 1
                for number in on_path:
                    gate_failures[number].add(f"register file {macro['name']}")

    gates_reached = 0
    for number, gate in enumerate(netlist.gates):
        if not gate_reached[number]:
            continue
        gates_reached += 1
        if gate_failures[number]:
            state = "X" if gate_enable[number] == X else str(gate_enable[number])
            loads = sorted(gate_failures[number])
            shown = ", ".join(loads[:3]) + (f" and {len(loads) - 3} more" if len(loads) > 3 else "")
            failures.append(f"{port}: gate {gate['name']}: enable {state} with {port} asserted, "
                            f"behind it not cleared: {shown}")
    for name in sorted(registers):
        entry = registers[name]
        failures.append(f"{port}: register {name} ({entry['bits']} bits): {'; '.join(sorted(entry['reasons']))}")
    for (name, pin), count in sorted(macro_failures.items()):
        failures.append(f"{port}: register file {name} pin {pin} ({count} bits) reached")
    return reached_registers, gates_reached, macro_pins, failures


def main():
    parser = argparse.ArgumentParser(description="Check the enables that an asynchronously asserted reset reaches.")
    parser.add_argument("--design", required=True, help="design file of the level (design.json)")
    parser.add_argument("--rtl-dir", help="folder read in place of rtl/")
    parser.add_argument("--work", required=True, help="folder for the netlists and the log")
    parser.add_argument("--level", help="name printed with the results")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="input held at 0 or 1 in function, such as test_mode=0")
    parser.add_argument("--yosys", default=os.environ.get("YOSYS_BIN", "yosys"))
    args = parser.parse_args()
    level = args.level or os.path.splitext(os.path.basename(args.design))[0]
    start = time.time()
    try:
        held = {}
        for item in args.hold:
            name, _, value = item.partition("=")
            if value not in ("0", "1"):
                raise CheckError(f"--hold {item} is not PORT=0 or PORT=1")
            held[name] = int(value)
        os.makedirs(args.work, exist_ok=True)
        config, named, module = run_yosys(args.design, args.rtl_dir, args.work, args.yosys)
        resets = [config["reset"]] + list(config.get("more_resets") or [])
        if not resets or any("port" not in reset for reset in resets):
            raise CheckError(f"{args.design} names no reset ports")
        netlist = Netlist(module, register_names(named))
        results = []
        for reset in resets:
            active = 0 if reset.get("active", "low") == "low" else 1
            results.append((reset["port"],) + check_port(netlist, reset["port"], active, held))
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"reset enables FAILED on {level}: the check could not run: {error}")
        return 1

    failed = 0
    for port, registers, gates, pins, failures in results:
        reached = f"{registers} registers and {gates} gate enables"
        if pins:
            reached = f"{registers} registers, {gates} gate enables and {pins} register file pins"
        if failures:
            print(f"reset enables: {reached} reached by {port} on {level}, {len(failures)} not cleared")
            for line in failures:
                print(f"FAIL: {line}")
            failed += len(failures)
        else:
            print(f"reset enables: {reached} reached by {port} on {level}, all cleared")
    elapsed = time.time() - start
    if failed:
        print(f"reset enables FAILED on {level}: {failed} findings, {elapsed:.0f} s")
        return 1
    print(f"reset enables passed on {level}, {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
