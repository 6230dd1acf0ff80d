#!/usr/bin/env python3
"""Area of the cells that hold repair inserted, as a share of the standard-cell area."""

import argparse
import collections
import fnmatch
import re
import sys

from def_layout import LayoutError, read_def, read_lef, standard_cell


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF")
    parser.add_argument("--name", default=r"hold\d+", help="instance names that hold repair gives (regular expression)")
    parser.add_argument("--delay-cell", action="append", default=[], help="delay cell master (pattern)")
    parser.add_argument("--max", type=float, default=8.0, help="limit in percent, the share must stay under it")
    arguments = parser.parse_args()
    delay_cells = arguments.delay_cell or ["sg13g2_dlygate*"]
    hold_name = re.compile(arguments.name)

    try:
        masters, _ = read_lef(arguments.lef)
        layout = read_def(arguments.def_file)
    except LayoutError as error:
        print(f"FAIL: {error}")
        return 1

    cell_area = 0.0
    hold_area = 0.0
    hold_masters = collections.Counter()
    for name, master, _ in layout["instances"]:
        if master not in masters:
            print(f"FAIL: no LEF for master {master} of {name}")
            return 1
        width, height, lef_class = masters[master]
        if not standard_cell(lef_class):
            continue
        cell_area += width * height
        if hold_name.fullmatch(name) or any(fnmatch.fnmatchcase(master, pattern) for pattern in delay_cells):
            hold_area += width * height
            hold_masters[master] += 1
    if cell_area == 0.0:
        print("FAIL: no standard cell in the DEF")
        return 1

    share = 100.0 * hold_area / cell_area
    found = ", ".join(f"{master} {count}" for master, count in sorted(hold_masters.items())) or "none"
    print(f"hold cells: {found}")
    print(f"hold cell area {hold_area:.0f} um2 of {cell_area:.0f} um2 standard-cell area")
    print(f"FIGURE hold_buffer_area_pct {share:.2f}")
    if share >= arguments.max:
        print(f"FAIL: hold cells take {share:.2f}% of the cell area, the limit is under {arguments.max:g}%")
        return 1
    print(f"PASS: hold cells take {share:.2f}% of the cell area, under {arguments.max:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
