#!/usr/bin/env python3
"""Fails unless two DEFs place the same cells, fill included, with the same masters, places and orientations.
With --changed, every regular net that is not listed there must also keep its pins and wiring exactly, and
every listed net with two pins or more must be routed in the change."""

import argparse
import re
import sys
from pathlib import Path

from def_layout import LayoutError, read_text

NET_START = re.compile(r"^\s*- (\S+)", re.M)


def placements(text, path):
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


def nets(text, path):
    """Regular nets by name, each as its statement with the spacing made uniform."""
    section = re.search(r"^\s*NETS\s+(\d+)\s*;\n(.*?)^\s*END\s+NETS", text, re.M | re.S)
    if not section:
        raise LayoutError(f"{path}: no NETS section")
    body = section.group(2)
    starts = [match.start() for match in NET_START.finditer(body)]
    found = {}
    for index, start in enumerate(starts):
        statement = body[start:starts[index + 1] if index + 1 < len(starts) else len(body)]
        if not statement.rstrip().endswith(";"):
            raise LayoutError(f"{path}: unterminated net '{statement.strip()[:60]}'")
        name = NET_START.match(statement).group(1)
        if name in found:
            raise LayoutError(f"{path}: net {name} appears twice")
        found[name] = " ".join(statement.split())
    if len(found) != int(section.group(1)):
        raise LayoutError(f"{path}: NETS says {section.group(1)}, found {len(found)}")
    return found


def pin_count(statement):
    head = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\b", statement)[0]
    return len(re.findall(r"\(\s*\S+\s+\S+\s*\)", head))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the released layout")
    parser.add_argument("changed", help="DEF after the change")
    parser.add_argument("--changed-nets", help="nets that the change rerouted, one a line, as the change wrote them")
    arguments = parser.parse_args()
    try:
        start_text = read_text(arguments.start)
        changed_text = read_text(arguments.changed)
        start = placements(start_text, arguments.start)
        changed = placements(changed_text, arguments.changed)
        if arguments.changed_nets:
            listed = {line.strip() for line in Path(arguments.changed_nets).read_text().splitlines() if line.strip()}
            start_nets = nets(start_text, arguments.start)
            changed_nets = nets(changed_text, arguments.changed)
    except (LayoutError, OSError) as error:
        print(f"FAIL: {error}")
        return 1

    failed = False
    removed = sorted(set(start) - set(changed))
    added = sorted(set(changed) - set(start))
    differ = sorted(name for name in set(start) & set(changed) if start[name] != changed[name])
    print(f"{len(start)} cells in the start layout, {len(changed)} after the change")
    for label, names in (("added", added), ("removed", removed), ("moved, resized or turned", differ)):
        if names:
            print(f"FAIL: {len(names)} cells {label}, first {names[0]}")
            failed = True
    if not failed:
        print("PASS: every cell, fill included, keeps its master, place and orientation")

    # held wiring and the routed nets of the change
    if arguments.changed_nets:
        problems = []
        problems += [f"net {name} of the start layout is missing after the change"
                     for name in sorted(set(start_nets) - set(changed_nets))]
        problems += [f"net {name} is new but not in {arguments.changed_nets}"
                     for name in sorted(set(changed_nets) - set(start_nets) - listed)]
        problems += [f"net {name} is not in {arguments.changed_nets}, but its pins or wiring differ from the "
                     f"start layout" for name in sorted(set(start_nets) & set(changed_nets))
                     if name not in listed and start_nets[name] != changed_nets[name]]
        problems += [f"changed net {name} is not in {arguments.changed}" for name in sorted(listed - set(changed_nets))]
        problems += [f"changed net {name} has {pin_count(changed_nets[name])} pins but no wiring"
                     for name in sorted(listed & set(changed_nets))
                     if pin_count(changed_nets[name]) > 1 and " ROUTED " not in changed_nets[name]]
        held = len(set(start_nets) - listed)
        print(f"{len(start_nets)} nets in the start layout, {len(changed_nets)} after the change, "
              f"{len(listed)} listed as changed")
        for problem in problems[:10]:
            print(f"FAIL: {problem}")
        if len(problems) > 10:
            print(f"FAIL: {len(problems) - 10} more like these")
        if problems:
            failed = True
        else:
            print(f"PASS: {held} nets keep their pins and wiring, every changed net with two pins or more is routed")
        print(f"FIGURE nets_rerouted {len(listed)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
