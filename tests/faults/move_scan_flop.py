#!/usr/bin/env python3
"""Moves one flop of a gate-level netlist to another scan chain, in place: the flop that followed it
takes its scan data, and it follows the given flop of the other chain."""

import argparse
import re
import sys
from pathlib import Path

STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)


def pin_net(body, pin):
    match = re.search(rf"\.{pin}\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body)
    return match.group(1).strip() if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("instance", help="text that the moved flop's name contains")
    parser.add_argument("after", help="text that the name of the flop that it is to follow contains")
    arguments = parser.parse_args()

    path = Path(arguments.netlist)
    text = path.read_text()

    def find(part):
        statements = [match for match in STATEMENT.finditer(text) if match.group(1) != "module"]
        found = [match for match in statements if part in match.group(2)]
        if len(found) != 1:
            raise SystemExit(f"error: {len(found)} instances match {part} in {path}")
        return found[0]

    def follower(output):
        statements = [match for match in STATEMENT.finditer(text) if match.group(1) != "module"]
        found = [match for match in statements if pin_net(match.group(3), "SCD") == output]
        if len(found) != 1:
            raise SystemExit(f"error: net {output} feeds {len(found)} scan inputs")
        return found[0]

    def rewire(statement, net):
        nonlocal text
        body = re.sub(r"\.SCD\s*\([^()]*\)", lambda match: f".SCD({net} )", statement.group(3), count=1)
        text = text[:statement.start(3)] + body + text[statement.end(3):]

    moved = find(arguments.instance)
    moved_name = moved.group(2).strip()
    scan_in = pin_net(moved.group(3), "SCD")
    moved_output = pin_net(moved.group(3), "Q")
    rewire(follower(moved_output), scan_in)

    after = find(arguments.after)
    after_output = pin_net(after.group(3), "Q")
    rewire(follower(after_output), moved_output)
    rewire(find(arguments.instance), after_output)

    path.write_text(text)
    print(f"{moved_name} moved behind {after.group(2).strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
