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
    arguments = parser.parse_args()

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
    for path, header, lines in tables:
        Path(path).parent.mkdir(parents=True, exist_ok=True)
        with open(path, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(header)
            writer.writerows(lines)
    print(f"spare table: {len(cell_rows)} cells in {len(group_rows)} groups, written to {arguments.cells} "
          f"and {arguments.groups}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
