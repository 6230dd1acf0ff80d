#!/usr/bin/env python3
"""Writes the spare cells of a final DEF as two CSV tables, one line a spare instance and one line a group."""

import argparse
import csv
import sys
from pathlib import Path

from check_floorplan import read_def, read_lef
from check_spares import SPARE_PREFIX, group_centre, spare_groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, for cell sizes")
    parser.add_argument("--cells", required=True, help="table of spare instances to write")
    parser.add_argument("--groups", required=True, help="table of groups to write")
    parser.add_argument("--prefix", default=SPARE_PREFIX)
    parser.add_argument("--used", help="spares in use, one a line, for a copy of the cell table that marks them")
    parser.add_argument("--marked", help="cell table with a column in_use, written with --used")
    arguments = parser.parse_args()
    if bool(arguments.used) != bool(arguments.marked):
        print("FAIL: --used and --marked go together")
        return 1

    try:
        masters = read_lef(arguments.lef)
        components = read_def(arguments.def_file)["components"]
    except Exception as error:
        print(f"FAIL: cannot read the inputs: {type(error).__name__}: {error}")
        return 1
    groups, stray = spare_groups(components, arguments.prefix)
    if not groups:
        print(f"FAIL: no spare group in {arguments.def_file}")
        return 1
    if stray:
        print(f"FAIL: {len(stray)} spare instances fit no group, first {stray[0]}")
        return 1
    members = [name for group in groups.values() for name in group.values()]
    unplaced = [name for name in members if components[name]["location"] is None]
    unknown = sorted({components[name]["master"] for name in members} - set(masters))
    if unplaced or unknown:
        print(f"FAIL: {len(unplaced)} spare instances unplaced, masters without LEF: {' '.join(unknown) or 'none'}")
        return 1

    # one line a cell, placement origin and orientation as in the DEF
    cell_rows = []
    group_rows = []
    for number, group in sorted(groups.items()):
        names = sorted(group.values())
        for name in names:
            item = components[name]
            cell_rows.append([name, item["master"], number, f"{item['location'][0]:.3f}", f"{item['location'][1]:.3f}",
                              item["orient"]])
        centre = group_centre(names, components, masters)
        area = sum(masters[components[name]["master"]]["size"][0] * masters[components[name]["master"]]["size"][1]
                   for name in names)
        group_rows.append([number, f"{centre[0]:.3f}", f"{centre[1]:.3f}", len(names), f"{area:.2f}"])

    tables = [(arguments.cells, ["instance", "cell", "group", "x_um", "y_um", "orientation"], cell_rows),
              (arguments.groups, ["group", "centre_x_um", "centre_y_um", "cells", "area_um2"], group_rows)]
    if arguments.used:
        try:
            used = {line.strip() for line in Path(arguments.used).read_text().splitlines()
                    if line.strip() and not line.startswith("#")}
        except OSError as error:
            print(f"FAIL: cannot read {arguments.used}: {error.strerror}")
            return 1
        unknown = sorted(used - {row[0] for row in cell_rows})
        if unknown:
            print(f"FAIL: {len(unknown)} spares listed in {arguments.used} are not in the layout, first {unknown[0]}")
            return 1
        marked = [row + [1 if row[0] in used else 0] for row in cell_rows]
        tables.append((arguments.marked, ["instance", "cell", "group", "x_um", "y_um", "orientation", "in_use"], marked))
    for path, header, lines in tables:
        Path(path).parent.mkdir(parents=True, exist_ok=True)
        with open(path, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(header)
            writer.writerows(lines)
    print(f"spare table: {len(cell_rows)} cells in {len(group_rows)} groups, written to {arguments.cells} "
          f"and {arguments.groups}")
    if arguments.used:
        print(f"spares in use: {sum(row[-1] for row in marked)} marked in {arguments.marked}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
