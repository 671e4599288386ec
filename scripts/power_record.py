#!/usr/bin/env python3
# Power and static drop tables of whole sign-off runs, side by side, for runs/power.rst
import argparse
import csv
import json
import math
import re
import sys
from pathlib import Path

REGISTER_FILE = "fakeregfile"
REGISTER_FILES = 17
RAILS = ("VDD", "VSS")
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns", "workload_energy_nj",
           "ir_drop_pct", "ir_drop_mv")
CLASSES = ("register_file", "clock_gate", "clock_buffer", "flop", "logic")
BEGIN = ".. power_record: begin"
END = ".. power_record: end"

# In the 1.0 workload a flop clocked in every 1.08 GHz cycle drew 1.25 to 1.4 uW
# of internal power, a gated one about 0.02 uW and a pclk flop 0.13 uW, so
# 0.5 uW tells the first kind from the others.
FULL_RATE_W = 0.5e-6


class RecordError(Exception):
    pass


def close(first, second, relative, absolute=0.0):
    return abs(first - second) <= max(relative * max(abs(first), abs(second)), absolute)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise RecordError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise RecordError(f"{where}: '{text}' is not a finite number")
    return value


def need(path):
    if not path.is_file():
        raise RecordError(f"{path} is missing")
    return path


# Sign-off report
def read_report(folder):
    path = need(folder / "report.json")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise RecordError(f"{path}: {error}")
    figures = report.get("figures", {})
    for name in FIGURES:
        if name not in figures:
            raise RecordError(f"{path} has no figure {name}")
        if isinstance(figures[name], bool) or not isinstance(figures[name], (int, float)):
            raise RecordError(f"{path}: figure {name} is not a number")
    return report, path


# Instance power
def classify(name, cell):
    if cell.startswith(REGISTER_FILE):
        return "register_file"
    if cell.startswith("ICG"):
        return "clock_gate"
    if cell.startswith(("DFF", "SDF")):
        return "flop"
    # CTS names its buffers clkbuf_*, and flow/cts.tcl names the two buffers
    # that it puts ahead of each macro clock pin *_clock_trunk and *_clock_leaf.
    if name.startswith("clkbuf_") or re.search(r"_clock_(trunk|leaf)$", name):
        return "clock_buffer"
    return "logic"


def read_instances(folder):
    # A whole run keeps it in power/, a saved copy beside report.json.
    path = folder / "power" / "instances.tsv"
    if not path.is_file():
        path = folder / "instances.tsv"
    if not path.is_file():
        raise RecordError(f"{folder} has no instances.tsv, neither in power/ nor beside report.json")
    instances = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise RecordError(f"{path}:1: header is not {' '.join(HEADER)}")
        for line_number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{line_number}"
            if len(fields) != len(HEADER) or not fields[0] or not fields[1]:
                raise RecordError(f"{where}: cannot parse '{line.rstrip()}'")
            internal, switching, leakage, total = (number(field, where) for field in fields[2:])
            if not close(total, internal + switching + leakage, 1e-6, 1e-15):
                raise RecordError(f"{where}: total {total:g} W is not the sum of its parts")
            if fields[0] in instances:
                raise RecordError(f"{where}: {fields[0]} is listed twice")
            instances[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not instances:
        raise RecordError(f"{path} lists no instances")
    return instances, path


def module_of(name):
    parts = []
    for part in name.split(".")[:-1]:
        parts.append(re.sub(r"_\d+$", "_*", re.sub(r"\[\d+\]", "[*]", part)))
        if part.startswith("u_"):
            break
    return ".".join(parts) or "(top)"


def summarize(instances, path, report, report_path):
    figures = report["figures"]
    classes = {name: [0, 0.0] for name in CLASSES}
    register_files = {}
    flops = {}
    parts = [0.0, 0.0, 0.0]
    for name, (cell, internal, switching, leakage, total) in instances.items():
        kind = classify(name, cell)
        classes[kind][0] += 1
        classes[kind][1] += total * 1e3
        parts = [parts[0] + internal * 1e3, parts[1] + switching * 1e3, parts[2] + leakage * 1e3]
        if kind == "register_file":
            register_files[name] = (internal * 1e3, leakage * 1e3, total * 1e3)
        if kind == "flop":
            entry = flops.setdefault(module_of(name), [0, 0, 0.0, 0.0])
            entry[0] += 1
            entry[1] += internal > FULL_RATE_W
            entry[2] += internal * 1e3
            entry[3] += switching * 1e3

    if len(register_files) != REGISTER_FILES:
        raise RecordError(f"{path} lists {len(register_files)} register files ({REGISTER_FILE}*), "
                          f"not {REGISTER_FILES}")

    # Sums against the report
    # The sign-off adds power.macro_mw to every macro after the timer, so that
    # amount is in power_mw and macro_power_mw but in no column of instances.tsv.
    listed = sum(entry[1] for entry in classes.values())
    added = figures["power_mw"] - listed
    checks = [
        ("internal_power_mw", parts[0], "the internal column"),
        ("switching_power_mw", parts[1], "the switching column"),
        ("leakage_power_mw", parts[2], "the leakage column"),
        ("clock_power_mw", classes["clock_gate"][1] + classes["clock_buffer"][1], "clock gates and clock buffers"),
        ("sequential_power_mw", classes["flop"][1], "flops"),
        ("combinational_power_mw", classes["logic"][1], "other logic"),
        ("macro_power_mw", classes["register_file"][1] + added, "register files and the sign-off's addition"),
        ("workload_energy_nj", figures["power_mw"] * figures["workload_ns"] * 1e-3, "power_mw times workload_ns"),
    ]
    for figure, value, words in checks:
        if not close(figures[figure], value, 1e-6, 1e-6):
            raise RecordError(f"{report_path}: {figure} is {figures[figure]:.6f}, but {words} in {path} "
                              f"come to {value:.6f}")
    if added < -1e-6:
        raise RecordError(f"{report_path}: power_mw {figures['power_mw']:.6f} is below the sum of {path}, "
                          f"{listed:.6f}")
    return {"classes": classes, "added": added, "register_files": register_files, "flops": flops}


# Static drop
def read_solver_log(path, rail):
    text = need(path).read_text()
    block = re.search(r"^#+ IR report #+\n(.*?)^#+\n", text, re.M | re.S)
    if not block:
        raise RecordError(f"{path} has no IR report")
    values = {}
    for line in block.group(1).splitlines():
        found = re.fullmatch(r"(\w[\w ]*?)\s*:\s*(\S+)(?:\s+(V|W|%))?", line.strip())
        if not found:
            raise RecordError(f"{path}: cannot parse '{line}'")
        values[found.group(1)] = found.group(2)
    for key in ("Net", "Total power", "Supply voltage", "Worstcase IR drop", "Percentage drop"):
        if key not in values:
            raise RecordError(f"{path} states no '{key}'")
    if values["Net"] != rail:
        raise RecordError(f"{path} is the report of {values['Net']}, not {rail}")
    return {key: value if key in ("Net", "Corner") else number(value, f"{path}: {key}")
            for key, value in values.items()}


def loaded_pins(path, instances):
    with open(need(path), newline="") as stream:
        rows = csv.reader(stream)
        if next(rows, None) != VOLTAGE_HEADER:
            raise RecordError(f"{path}:1: header is not {','.join(VOLTAGE_HEADER)}")
        for line_number, row in enumerate(rows, 2):
            where = f"{path}:{line_number}"
            if len(row) != len(VOLTAGE_HEADER):
                raise RecordError(f"{where}: cannot parse '{','.join(row)}'")
            name = row[0].replace("\\", "")
            if name not in instances:
                raise RecordError(f"{where}: {name} is not in instances.tsv, so the drop is of another layout")
            volts = number(row[5], where)
            # Cells with no power (fillers, tap cells) draw no current and are
            # left out, as the sign-off leaves them out.
            if instances[name][4] > 0:
                yield volts, name


def read_drop(folder, rail, instances, nominal, report, report_path):
    log = read_solver_log(folder / "ir" / f"{rail}.log", rail)
    sinks = list(loaded_pins(folder / "ir" / f"{rail}.voltage.csv", instances))
    if not sinks:
        raise RecordError(f"{folder / 'ir' / (rail + '.voltage.csv')} has no row for a cell that draws power")
    supply = nominal if rail == "VDD" else 0.0
    drop, instance = max((abs(volts - supply), name) for volts, name in sinks)
    # Several cells can share the worst drop, and the report names one of them
    worst = {name for volts, name in sinks if abs(volts - supply) >= drop - 1e-12}
    percent = 100 * drop / nominal

    # Against the solver's own worst case, printed to three digits
    where = folder / "ir" / f"{rail}.log"
    if not close(drop, log["Worstcase IR drop"], 0.006, 1e-5):
        raise RecordError(f"{where}: worst drop {log['Worstcase IR drop']:g} V, the cells' worst is {drop:.6f} V")
    if not close(percent, log["Percentage drop"], 0.0, 0.0051):
        raise RecordError(f"{where}: {log['Percentage drop']:g} %, the cells' worst is {percent:.4f} %")
    if not close(log["Total power"] * 1e3, report["figures"]["power_mw"], 0.006):
        raise RecordError(f"{where}: total power {log['Total power']:g} W, the report's is "
                          f"{report['figures']['power_mw']:.3f} mW")

    # Against the sign-off's item
    items = {item.get("name"): item.get("text", "") for item in report.get("checks", {}).get("ir", {}).get("items", [])}
    stated = re.match(r"([\d.]+) % .*?, ([\d.]+) mV at (\S+)", items.get(f"drop/{rail}", ""))
    if not stated:
        raise RecordError(f"{report_path} states no worst drop for {rail} (item ir drop/{rail})")
    if not close(float(stated.group(1)), percent, 0.0, 0.0006) or stated.group(3) not in worst:
        raise RecordError(f"{report_path}: drop/{rail} is {stated.group(1)} % at {stated.group(3)}, "
                          f"the voltage file gives {percent:.4f} % at {instance}")
    return {"percent": percent, "mv": drop * 1e3, "at": stated.group(3)}


def read_run(label, folder):
    folder = Path(folder)
    if not folder.is_dir():
        raise RecordError(f"{folder} is not a folder")
    report, report_path = read_report(folder)
    instances, path = read_instances(folder)
    run = summarize(instances, path, report, report_path)
    run["label"] = label
    run["figures"] = report["figures"]

    nominal = read_solver_log(folder / "ir" / "VDD.log", "VDD")["Supply voltage"]
    if nominal <= 0:
        raise RecordError(f"{folder / 'ir' / 'VDD.log'}: supply voltage {nominal:g} V")
    run["nominal"] = nominal
    run["drops"] = {rail: read_drop(folder, rail, instances, nominal, report, report_path) for rail in RAILS}
    worst = max(run["drops"].values(), key=lambda drop: drop["percent"])
    if not close(worst["percent"], report["figures"]["ir_drop_pct"], 1e-6) \
            or not close(worst["mv"], report["figures"]["ir_drop_mv"], 1e-6):
        raise RecordError(f"{report_path}: ir_drop_pct and ir_drop_mv are not the worse rail's drop")
    return run


# Tables
def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def table(title, headers, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [headers] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def tables(runs):
    labels = [run["label"] for run in runs]
    lines = [BEGIN, "", "Figures by release", "------------------", ""]

    # Report figures
    figure_rows = [
        ("Total power (mW)", "power_mw", 3),
        ("Internal (mW)", "internal_power_mw", 3),
        ("Switching (mW)", "switching_power_mw", 3),
        ("Leakage (mW)", "leakage_power_mw", 3),
        ("Clock tree (mW)", "clock_power_mw", 3),
        ("Registers (mW)", "sequential_power_mw", 3),
        ("Logic (mW)", "combinational_power_mw", 3),
        ("Register files (mW)", "macro_power_mw", 3),
        ("Workload length (ns)", "workload_ns", 1),
        ("Workload energy (nJ)", "workload_energy_nj", 1),
    ]
    rows = [[words] + [f"{run['figures'][key]:.{digits}f}" for run in runs] for words, key, digits in figure_rows]
    lines += table("Workload power at the typical corner, from the report's figures", ["Figure"] + labels, rows)

    # Instance classes
    class_rows = [
        ("Register files (Liberty)", "register_file"),
        ("Clock gates (ICG)", "clock_gate"),
        ("Clock buffers", "clock_buffer"),
        ("Flops (DFF, SDF)", "flop"),
        ("Other logic", "logic"),
    ]
    rows = [[words] + [cell for run in runs for cell in (str(run["classes"][key][0]), f"{run['classes'][key][1]:.3f}")]
            for words, key in class_rows]
    rows.append(["Added by sign-off to the register files"]
                + [cell for run in runs for cell in ("", f"{run['added']:.3f}")])
    for run in runs:
        run["cells"] = sum(entry[0] for entry in run["classes"].values())
        run["sum"] = sum(entry[1] for entry in run["classes"].values()) + run["added"]
    rows.append(["Sum"] + [cell for run in runs for cell in (str(run["cells"]), f"{run['sum']:.3f}")])
    headers = ["Cell class"] + [cell for label in labels for cell in (f"{label} cells", f"{label} mW")]
    lines += table("Power by cell class, summed from instances.tsv", headers, rows)

    # Register files
    names = sorted({name for run in runs for name in run["register_files"]}, key=natural)
    rows = []
    for name in names:
        row = [f"``{name}``"]
        for run in runs:
            values = run["register_files"].get(name)
            row += [f"{value:.3f}" for value in values] if values else ["-", "-", "-"]
        rows.append(row)
    rows.append(["All"] + [f"{sum(values[column] for values in run['register_files'].values()):.3f}"
                           for run in runs for column in range(3)])
    headers = ["Instance"] + [f"{label} {part}" for label in labels for part in ("internal", "leakage", "total")]
    lines += table("Register files from their Liberty (mW)", headers, rows)

    # Static drop
    rows = []
    for rail in RAILS:
        row = [rail]
        for run in runs:
            drop = run["drops"][rail]
            row += [f"{drop['percent']:.3f}", f"{drop['mv']:.2f}", f"``{drop['at']}``"]
        rows.append(row)
    headers = ["Rail"] + [f"{run['label']} {part}" for run in runs
                          for part in (f"% of {run['nominal']:g} V", "mV", "worst at")]
    lines += table("Static drop at the workload's power", headers, rows)

    # Flops by module
    modules = sorted({module for run in runs for module in run["flops"]}, key=natural)
    rows = []
    for module in modules:
        row = [f"``{module}``"]
        for run in runs:
            count, full_rate, internal, switching = run["flops"].get(module, [0, 0, 0.0, 0.0])
            row += [str(count), str(full_rate), f"{internal:.3f}", f"{switching:.3f}"]
        rows.append(row)
    headers = ["Module"] + [f"{label} {part}" for label in labels
                            for part in ("flops", "over 0.5 uW", "internal mW", "switching mW")]
    lines += table("Flops by module", headers, rows)
    return lines + [END]


def update(path, block):
    text = path.read_text().splitlines()
    if text.count(BEGIN) != 1 or text.count(END) != 1 or text.index(BEGIN) > text.index(END):
        raise RecordError(f"{path} must hold the lines '{BEGIN}' and '{END}' once each, in that order")
    text[text.index(BEGIN):text.index(END) + 1] = block
    path.write_text("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Tables of power and static drop from sign-off output folders")
    parser.add_argument("--run", action="append", required=True, metavar="LABEL=FOLDER",
                        help="a sign-off output folder and the label of its column")
    target = parser.add_mutually_exclusive_group()
    target.add_argument("--out", type=Path, help="write the tables to this file instead of stdout")
    target.add_argument("--update", type=Path, help="replace the tables between the markers of this file")
    arguments = parser.parse_args()

    try:
        runs = []
        for given in arguments.run:
            label, equals, folder = given.partition("=")
            if not equals or not label or not folder:
                raise RecordError(f"--run {given}: give LABEL=FOLDER")
            if label in (run["label"] for run in runs):
                raise RecordError(f"--run {given}: the label {label} is given twice")
            try:
                runs.append(read_run(label, folder))
            except RecordError as error:
                raise RecordError(f"run {label}: {error}")
        block = tables(runs)
        if arguments.update:
            update(arguments.update, block)
        elif arguments.out:
            arguments.out.write_text("\n".join(block) + "\n")
        else:
            print("\n".join(block))
    except (RecordError, OSError) as error:
        print(f"power_record: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
