#!/usr/bin/env python3
"""Compare two register file access logs of scripts/register_file_log.sv, macro by macro."""

import argparse
import re
import sys

MACROS = [f"u_bank_{number}" for number in range(16)] + ["u_track_store"]
MACRO_SUFFIX = re.compile(r"\.(u_bank_\d+|u_track_store)\.u_sram\.u_macro$")
HEX = r"[0-9a-fxz]"
LINE = {
    "R": re.compile(rf"^R (\d+) (\S+) ({HEX}{{2}}) ({HEX}{{16}})$"),
    "W": re.compile(rf"^W (\d+) (\S+) ({HEX}{{2}}) ({HEX}{{16}}) ({HEX}{{16}})$"),
}
EDGE = re.compile(r"^(RI|WI|RX|WX|RG|WG|RP|WP) (\d+) (\S+)$")
FAULT_KINDS = {
    "RX": "read clock edges with ren_in unknown",
    "WX": "write clock edges with wen_in unknown",
    "RG": "read clock edges off the core clock's rising edges",
    "WG": "write clock edges off the core clock's rising edges",
    "RP": "reads still open at the end of the run",
    "WP": "writes still open at the end of the run",
}


class AccessLog:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.errors = []
        self.paths = {}
        self.reads = {macro: [] for macro in MACROS}
        self.writes = {macro: [] for macro in MACROS}
        self.idle = {macro: {"RI": [], "WI": []} for macro in MACROS}
        self.faults = {macro: {kind: [] for kind in FAULT_KINDS} for macro in MACROS}
        self.end_cycle = None
        self.read_file()

    def macro(self, number, path):
        match = MACRO_SUFFIX.search(path)
        if not match or self.paths.get(match.group(1)) != path:
            self.errors.append(f"{self.path}:{number}: access to {path}, which the log did not declare")
            return None
        return match.group(1)

    def read_file(self):
        try:
            with open(self.path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            self.errors.append(f"cannot read {self.path}: {error.strerror}")
            return
        if not lines or lines[0] != "BEGIN":
            self.errors.append(f"{self.path}: no BEGIN line first")
        for number, line in enumerate(lines, start=1):
            if number > 1 or line != "BEGIN":
                self.parse(number, line)
        if self.end_cycle is None:
            self.errors.append(f"{self.path}: no END line, so the run did not finish")
        for macro in MACROS:
            if macro not in self.paths:
                self.errors.append(f"{self.path}: no logger in {macro}")

    def parse(self, number, line):
        fields = line.split()
        kind = fields[0] if fields else ""

        if kind == "M" and len(fields) == 2:
            match = MACRO_SUFFIX.search(fields[1])
            if not match:
                self.errors.append(f"{self.path}:{number}: unknown macro {fields[1]}")
            elif match.group(1) in self.paths:
                self.errors.append(f"{self.path}:{number}: {match.group(1)} declared twice")
            else:
                self.paths[match.group(1)] = fields[1]
            return

        if kind == "END" and len(fields) == 2 and fields[1].isdigit():
            if self.end_cycle is not None:
                self.errors.append(f"{self.path}:{number}: a second END line")
            self.end_cycle = int(fields[1])
            return

        if kind in LINE:
            match = LINE[kind].match(line)
            if match:
                macro = self.macro(number, match.group(2))
                if macro:
                    access = (int(match.group(1)),) + match.groups()[2:]
                    (self.reads if kind == "R" else self.writes)[macro].append(access)
                return

        match = EDGE.match(line)
        if match:
            macro = self.macro(number, match.group(3))
            if macro:
                cycle = int(match.group(2))
                if kind in FAULT_KINDS:
                    self.faults[macro][kind].append(cycle)
                else:
                    self.idle[macro][kind].append(cycle)
            return

        self.errors.append(f"{self.path}:{number}: unparsed line: {line[:120]}")


def show(access):
    return "cycle {} address {} data {}".format(*access[:3]) + (f" mask {access[3]}" if len(access) > 3 else "")


def first_difference(port, reference, changed, names):
    for index, (old, new) in enumerate(zip(reference, changed)):
        if old != new:
            return f"{port} {index + 1}: {names[0]} {show(old)}, {names[1]} {show(new)}"
    if len(reference) != len(changed):
        index = min(len(reference), len(changed))
        longer, name = (reference, names[0]) if len(reference) > len(changed) else (changed, names[1])
        return f"{port} {index + 1} only in {name}: {show(longer[index])}"
    return None


def count(reference, changed):
    return str(len(reference)) if len(reference) == len(changed) else f"{len(reference)}/{len(changed)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("changed")
    parser.add_argument("--names", nargs=2, default=["reference", "changed"])
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()
    names = arguments.names

    reference = AccessLog(names[0], arguments.reference)
    changed = AccessLog(names[1], arguments.changed)
    problems = reference.errors + changed.errors
    if reference.paths and changed.paths and reference.paths != changed.paths:
        problems.append("the two logs name their macros differently")
    if None not in (reference.end_cycle, changed.end_cycle) and reference.end_cycle != changed.end_cycle:
        problems.append(f"the run ends at cycle {reference.end_cycle} in {names[0]} "
                        f"and at cycle {changed.end_cycle} in {names[1]}")

    # Per macro
    rows = []
    failed = []
    for macro in MACROS:
        notes = []
        for port, old, new in (("read", reference.reads[macro], changed.reads[macro]),
                               ("write", reference.writes[macro], changed.writes[macro])):
            difference = first_difference(port, old, new, names)
            if difference:
                notes.append(difference)
            if not old:
                notes.append(f"no {port} in {names[0]}, so the run does not exercise this port")
        for log in (reference, changed):
            for kind, description in FAULT_KINDS.items():
                cycles = log.faults[macro][kind]
                if cycles:
                    notes.append(f"{len(cycles)} {description} in {log.name}, first in cycle {cycles[0]}")
        for kind, port in (("RI", "rclk"), ("WI", "wclk")):
            cycles = changed.idle[macro][kind]
            if cycles:
                notes.append(f"{len(cycles)} {port} edges without an access in {names[1]}, first in cycle {cycles[0]}")
        if notes:
            failed.append(macro)
            problems.extend(f"{macro}: {note}" for note in notes)
        rows.append((macro, count(reference.reads[macro], changed.reads[macro]),
                     count(reference.writes[macro], changed.writes[macro]),
                     len(reference.idle[macro]["RI"]) + len(reference.idle[macro]["WI"]),
                     len(changed.idle[macro]["RI"]) + len(changed.idle[macro]["WI"]),
                     "FAIL" if notes else "PASS"))

    # Report
    header = ("macro", "reads", "writes", f"idle edges {names[0]}", f"idle edges {names[1]}", "result")
    totals = ("total",
              count(sum(reference.reads.values(), []), sum(changed.reads.values(), [])),
              count(sum(reference.writes.values(), []), sum(changed.writes.values(), [])),
              sum(row[3] for row in rows), sum(row[4] for row in rows),
              "FAIL" if problems else "PASS")
    widths = [max(len(str(row[column])) for row in [header, totals] + rows) for column in range(len(header))]
    if arguments.title:
        print(arguments.title)
    print(f"{names[0]}: {arguments.reference}, ending at cycle {reference.end_cycle}")
    print(f"{names[1]}: {arguments.changed}, ending at cycle {changed.end_cycle}")
    for row in [header] + rows + [totals]:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    for problem in problems[:40]:
        print(f"  {problem}")
    if len(problems) > 40:
        print(f"  and {len(problems) - 40} more")

    if problems:
        print(f"register file accesses FAILED: {len(failed)} of {len(MACROS)} macros differ or fail, "
              f"{len(problems)} findings")
        return 1
    print(f"register file accesses PASS: {len(MACROS)} macros, reads and writes equal in cycle, address and data")
    return 0


if __name__ == "__main__":
    sys.exit(main())
