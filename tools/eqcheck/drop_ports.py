#!/usr/bin/env python3
"""Copy a flat netlist with some output ports of its top turned into inner wires: drop_ports.py IN OUT [PORT...]"""

import re
import sys


def main(arguments):
    if len(arguments) < 2:
        print(__doc__, file=sys.stderr)
        return 2
    source, target, ports = arguments[0], arguments[1], arguments[2:]
    with open(source) as handle:
        text = handle.read()
    if not ports:
        with open(target, "w") as handle:
            handle.write(text)
        return 0

    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\)\s*;", text, flags=re.S)
    if not header:
        print(f"{source}: no module header", file=sys.stderr)
        return 1
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            print(f"{source}: {port} is not a port of the first module", file=sys.stderr)
            return 1
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", flags=re.M)
        declared = re.search(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", text, flags=re.M)
        replacement = "" if declared else r"\1wire\2" + port.replace("\\", "\\\\") + ";"
        text, count = pattern.subn(replacement, text, count=1)
        if count != 1:
            print(f"{source}: no output declaration of {port}", file=sys.stderr)
            return 1

    with open(target, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
