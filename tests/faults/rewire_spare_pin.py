#!/usr/bin/env python3
"""Moves one input of a spare cell in a DEF, in place, from its net onto the net of a pin of another cell.
The spare's other pins stay as they are, so an open output stays open."""

import argparse
import re
import sys
from pathlib import Path

SPARE_PREFIX = "spare_"


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;\n(.*?)^END\s+{name}\b", text, re.M | re.S)
    if not match:
        raise ValueError(f"no {name} section")
    return match


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("spare", help="spare instance")
    parser.add_argument("pin", help="input of the spare that moves")
    parser.add_argument("instance", help="text that the name of the other cell contains, as in the netlist")
    parser.add_argument("instance_pin", help="pin of the other cell whose net the spare input joins")
    arguments = parser.parse_args()

    path = Path(arguments.def_file)
    text = path.read_text()
    try:
        nets = section(text, "NETS")
    except ValueError as error:
        print(f"error: {path}: {error}", file=sys.stderr)
        return 1
    if not arguments.spare.startswith(SPARE_PREFIX) or arguments.instance.startswith(SPARE_PREFIX):
        print(f"error: {arguments.spare} must be a spare and {arguments.instance} a functional cell", file=sys.stderr)
        return 1

    # DEF escapes the brackets of bus bits, the netlist name does not
    def plain(name):
        return name.replace("\\", "")

    body = nets.group(1)
    wires = [(match.start(), match.end(), match.group(0)) for match in re.finditer(r"^\s*-.*?;\s*$", body, re.M | re.S)]
    pin_pattern = re.compile(rf"\(\s*{re.escape(arguments.spare)}\s+{re.escape(arguments.pin)}\s*\)\s*")
    sources = [wire for wire in wires if pin_pattern.search(wire[2].partition("+")[0])]
    targets = [wire for wire in wires
               if any(arguments.instance in plain(instance) and pin == arguments.instance_pin
                      for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", wire[2].partition("+")[0]))]
    if len(sources) != 1 or len(targets) != 1:
        print(f"error: {len(sources)} nets hold {arguments.spare} {arguments.pin} and {len(targets)} nets hold "
              f"a pin {arguments.instance_pin} of a cell named *{arguments.instance}*, in {path}", file=sys.stderr)
        return 1
    source, target = sources[0], targets[0]
    if source is target:
        print(f"error: {arguments.spare} {arguments.pin} is already on that net", file=sys.stderr)
        return 1

    # pin off its net, onto the other
    edits = []
    head = source[2].partition("+")[0]
    found = pin_pattern.search(head)
    edits.append((source[0] + found.start(), source[0] + found.end(), ""))
    target_head = target[2].partition("+")[0]
    end = len(target_head.rstrip(" \n;"))
    edits.append((target[0] + end, target[0] + end, f" ( {arguments.spare} {arguments.pin} )"))
    for start, stop, new in sorted(edits, reverse=True):
        body = body[:start] + new + body[stop:]
    path.write_text(text[:nets.start(1)] + body + text[nets.end(1):])
    print(f"{arguments.spare} {arguments.pin} moved from {source[2].split()[1]} to {target[2].split()[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
