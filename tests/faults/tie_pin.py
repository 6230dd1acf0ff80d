#!/usr/bin/env python3
"""Ties one pin of one instance of a gate-level netlist to a constant, in place."""

import argparse
import re
import sys
from pathlib import Path

STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("instance", help="text that the instance name contains")
    parser.add_argument("pin")
    parser.add_argument("value", choices=["0", "1"])
    arguments = parser.parse_args()

    path = Path(arguments.netlist)
    text = path.read_text()
    found = [match for match in STATEMENT.finditer(text)
             if match.group(1) != "module" and arguments.instance in match.group(2)]
    if len(found) != 1:
        print(f"error: {len(found)} instances match {arguments.instance} in {path}", file=sys.stderr)
        return 1

    start = found[0].end()
    end = text.index(");", start)
    constant = f"1'b{arguments.value}"
    body, count = re.subn(rf"\.{arguments.pin}\s*\([^()]*\)", f".{arguments.pin}({constant})", text[start:end])
    if count != 1:
        print(f"error: {found[0].group(2)} has no pin {arguments.pin}", file=sys.stderr)
        return 1
    path.write_text(text[:start] + body + text[end:])
    print(f"{found[0].group(1)} {found[0].group(2).strip()}: {arguments.pin} tied to {constant}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
