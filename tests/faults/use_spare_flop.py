#!/usr/bin/env python3
"""Takes a spare flop of a gate-level netlist into use, in place: its Q drives one input of a functional
cell, and the flop stays off the scan chains."""

import argparse
import re
import sys
from pathlib import Path

STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
SPARE_PREFIX = "spare_"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("spare", help="text that the spare flop's name contains")
    parser.add_argument("instance", help="text that the name of the functional cell contains")
    parser.add_argument("pin", help="input of the functional cell that moves to the spare flop's Q")
    arguments = parser.parse_args()

    path = Path(arguments.netlist)
    text = path.read_text()

    def find(part):
        found = [match for match in STATEMENT.finditer(text)
                 if match.group(1) != "module" and part in match.group(2)]
        if len(found) != 1:
            raise SystemExit(f"error: {len(found)} instances match {part} in {path}")
        match = found[0]
        return match, match.group(2).strip().lstrip("\\"), text.index(");", match.end())

    spare, spare_name, spare_end = find(arguments.spare)
    cell, cell_name, cell_end = find(arguments.instance)
    if not spare_name.startswith(SPARE_PREFIX) or cell_name.startswith(SPARE_PREFIX):
        raise SystemExit(f"error: {spare_name} must be a spare and {cell_name} a functional cell")

    # Q of an idle spare is left open, so it gets a net of its own
    edits = []
    output = re.search(r"\.Q\s*\(\s*([^()\s]*)\s*\)", text[spare.end():spare_end])
    if output and output.group(1):
        net = output.group(1)
    else:
        net = f"{spare_name}_q"
        if re.search(rf"\b{re.escape(net)}\b", text):
            raise SystemExit(f"error: {net} is already in {path}")
        if output:
            edits.append((spare.end() + output.start(), spare.end() + output.end(), f".Q({net})"))
        else:
            edits.append((spare.end(), spare.end(), f".Q({net}),\n    "))
        line_start = text.rindex("\n", 0, spare.start()) + 1
        edits.append((line_start, line_start, f" wire {net};\n"))

    body = text[cell.end():cell_end]
    connection = re.search(rf"\.{arguments.pin}\s*\(([^()]*)\)", body)
    if not connection:
        raise SystemExit(f"error: {cell_name} has no pin {arguments.pin}")
    edits.append((cell.end() + connection.start(), cell.end() + connection.end(), f".{arguments.pin}({net})"))

    for start, end, new in sorted(edits, reverse=True):
        text = text[:start] + new + text[end:]
    path.write_text(text)
    print(f"{spare_name} Q on {net}, which drives {cell_name} {arguments.pin} in place of "
          f"{connection.group(1).strip() or 'no net'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
