#!/usr/bin/env python3
# Copy of a LEF abstract with the port shapes of two pins exchanged
import re
import sys


def main():
    source, target, first, second = sys.argv[1:5]
    text = open(source).read()
    ports = {}
    for name in (first, second):
        match = re.search(r"^\s*PIN\s+" + re.escape(name) + r"\s*$.*?^(\s*PORT\s*$.*?^\s*END\s*$)", text, re.M | re.S)
        if not match:
            sys.exit(f"lef_pins_swapped: no pin {name} in {source}")
        ports[name] = match.span(1)
    (a_start, a_end), (b_start, b_end) = sorted(ports.values())
    swapped = text[:a_start] + text[b_start:b_end] + text[a_end:b_start] + text[a_start:a_end] + text[b_end:]
    open(target, "w").write(swapped)
    print(f"lef_pins_swapped: {first} and {second} exchanged in {target}")


main()
