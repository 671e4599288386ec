#!/usr/bin/env python3
"""Copy a flat gate netlist with some output ports of its top turned into wires."""

import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: without_ports.py NETLIST COPY TOP PORT..")
    source, copy, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    text = open(source).read()

    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"without_ports.py: no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"without_ports.py: {top} has no port {' '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]

    # Each removed port keeps its net, now as a wire
    for port in ports:
        declaration = re.compile(r"^(\s*)output\s+(?:wire\s+)?(\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda m: m.group(1) + "wire " + (m.group(2) or "") + port + ";", body)
        if count != 1:
            sys.exit(f"without_ports.py: {port} is not declared once as an output of {top}")

    result = text[:header.start()] + f"module {top}(" + kept + ");" + body + text[body_end:]
    with open(copy, "w") as out:
        out.write(result)


if __name__ == "__main__":
    main()
