#!/usr/bin/env python3
"""Fails unless two DEFs place the same cells, fill included, with the same masters, places and orientations."""

import argparse
import re
import sys

from def_layout import LayoutError, read_text


def placements(path):
    text = read_text(path)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise LayoutError(f"{path}: no COMPONENTS section")
    cells = {}
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if words[0] != "-" or len(words) < 3 or not place:
            raise LayoutError(f"{path}: cannot read component '{statement.strip()[:60]}'")
        cells[words[1]] = (words[2], int(place.group(2)), int(place.group(3)), place.group(4))
    if len(cells) != int(section.group(1)):
        raise LayoutError(f"{path}: COMPONENTS says {section.group(1)}, found {len(cells)}")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the released layout")
    parser.add_argument("changed", help="DEF after the change")
    arguments = parser.parse_args()
    try:
        start = placements(arguments.start)
        changed = placements(arguments.changed)
    except (LayoutError, OSError) as error:
        print(f"FAIL: {error}")
        return 1

    removed = sorted(set(start) - set(changed))
    added = sorted(set(changed) - set(start))
    differ = sorted(name for name in set(start) & set(changed) if start[name] != changed[name])
    print(f"{len(start)} cells in the start layout, {len(changed)} after the change")
    for label, names in (("added", added), ("removed", removed), ("moved, resized or turned", differ)):
        if names:
            print(f"FAIL: {len(names)} cells {label}, first {names[0]}")
    if added or removed or differ:
        return 1
    print("PASS: every cell, fill included, keeps its master, place and orientation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
