#!/usr/bin/env python3
"""Moves the first special wire on a layer of a DEF by a distance across it, in place."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="Metal5")
    parser.add_argument("--shift", type=int, default=480, help="in database units")
    arguments = parser.parse_args()

    path = Path(arguments.def_file)
    text = path.read_text()
    start = text.index("\nSPECIALNETS ")
    end = text.index("\nEND SPECIALNETS", start)
    wire = re.compile(rf"((?:ROUTED|NEW) {arguments.layer} \d+ \+ SHAPE \w+ )\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
    match = wire.search(text, start, end)
    if not match:
        print(f"no special wire on {arguments.layer}")
        return 1
    x1, y1, x2, y2 = (int(value) for value in match.group(2, 3, 4, 5))
    if y1 == y2:
        y1 += arguments.shift
        y2 += arguments.shift
    else:
        x1 += arguments.shift
        x2 += arguments.shift
    moved = f"{match.group(1)}( {x1} {y1} ) ( {x2} {y2} )"
    path.write_text(text[:match.start()] + moved + text[match.end():])
    print(f"special wire on {arguments.layer} moved: {match.group(0)} -> {moved}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
