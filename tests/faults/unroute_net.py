#!/usr/bin/env python3
"""Takes the wiring off the first routed net of a list in a DEF, in place, as a splice that lost it would."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("nets", help="nets of a change, one a line, as the change wrote them")
    arguments = parser.parse_args()

    path = Path(arguments.def_file)
    text = path.read_text()
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not nets:
        print(f"error: no NETS in {path}", file=sys.stderr)
        return 1
    names = [line.strip() for line in Path(arguments.nets).read_text().splitlines() if line.strip()]
    for name in names:
        statement = re.search(rf"^\s*- {re.escape(name)}\s.*?;\s*$", nets.group(1), re.M | re.S)
        if not statement:
            continue
        wiring = re.search(r"\s*\+ ROUTED\b.*?(?=\s*\+ USE\b|\s*;\s*$)", statement.group(0), re.S)
        if wiring:
            start = nets.start(1) + statement.start() + wiring.start()
            end = nets.start(1) + statement.start() + wiring.end()
            path.write_text(text[:start] + text[end:])
            print(f"{name}: wiring removed in {path}")
            return 0
    print(f"error: no net of {arguments.nets} is routed in {path}", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
