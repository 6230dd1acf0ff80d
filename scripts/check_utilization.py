#!/usr/bin/env python3
"""Utilization of the L-shaped core: standard cells and macros over the core area."""

import argparse
import sys

from def_layout import LayoutError, macro, read_def, read_lef, standard_cell


def simplify(points):
    """Drops repeated and collinear corners of a rectilinear polygon."""
    corners = []
    count = len(points)
    for index, point in enumerate(points):
        before = points[index - 1]
        after = points[(index + 1) % count]
        if point == before:
            continue
        if (before[0] == point[0] == after[0]) or (before[1] == point[1] == after[1]):
            continue
        corners.append(point)
    return corners


def inside(points, x, y):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def cells(xs, ys):
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            yield x0, y0, x1, y1


def box_in_polygon(points, box, xs, ys):
    left, bottom, right, top = box
    for x0, y0, x1, y1 in cells(xs, ys):
        if x1 <= left or x0 >= right or y1 <= bottom or y0 >= top:
            continue
        if not inside(points, (x0 + x1) / 2, (y0 + y1) / 2):
            return False
    return left >= xs[0] and right <= xs[-1] and bottom >= ys[0] and top <= ys[-1]


def core_area(die, margins):
    """Area of the die shrunk by the margins on each side, for any rectilinear outline."""
    left, bottom, right, top = margins
    die_xs = sorted({x for x, _ in die})
    die_ys = sorted({y for _, y in die})
    xs = sorted({value for x in die_xs for value in (x, x + left, x - right)})
    ys = sorted({value for y in die_ys for value in (y, y + bottom, y - top)})
    area = 0.0
    for x0, y0, x1, y1 in cells(xs, ys):
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        if box_in_polygon(die, (cx - left, cy - bottom, cx + right, cy + top), die_xs, die_ys):
            area += (x1 - x0) * (y1 - y0)
    return area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--max", type=float, default=52.0, help="upper limit in percent")
    parser.add_argument("--min", type=float, default=0.0, help="lower limit in percent")
    arguments = parser.parse_args()

    try:
        masters, sites = read_lef(arguments.lef)
        layout = read_def(arguments.def_file)
    except LayoutError as error:
        print(f"FAIL: {error}")
        return 1

    # outline
    die = simplify(layout["die"])
    if len(die) != 6 or any(a[0] != b[0] and a[1] != b[1] for a, b in zip(die, die[1:] + die[:1])):
        corners = " ".join(f"({x / layout['units']:g} {y / layout['units']:g})" for x, y in die)
        print(f"FAIL: the outline is not an L but has {len(die)} corners: {corners}")
        return 1

    # core from the row envelope
    if not layout["rows"]:
        print("FAIL: the DEF has no rows")
        return 1
    units = layout["units"]
    row_boxes = []
    for name, site, x, y, columns, lines, step_x, step_y in layout["rows"]:
        if site not in sites:
            print(f"FAIL: no LEF for site {site} of row {name}")
            return 1
        width, height = (round(size * units) for size in sites[site])
        row_boxes.append((x, y, x + (columns - 1) * step_x + width, y + (lines - 1) * step_y + height))
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    margins = (min(box[0] for box in row_boxes) - min(xs), min(box[1] for box in row_boxes) - min(ys),
               max(xs) - max(box[2] for box in row_boxes), max(ys) - max(box[3] for box in row_boxes))
    die_xs = sorted(set(xs))
    die_ys = sorted(set(ys))
    core = core_area(die, margins) / units ** 2
    outside = [box for box in row_boxes
               if not box_in_polygon(die, (box[0] - margins[0], box[1] - margins[1],
                                           box[2] + margins[2], box[3] + margins[3]), die_xs, die_ys)]
    if outside:
        print(f"FAIL: {len(outside)} rows lie outside the core, first at "
              f"{outside[0][0] / units:.2f} {outside[0][1] / units:.2f} um")
        return 1

    # cell and macro area
    cell_area = 0.0
    macro_area = 0.0
    cell_count = 0
    for name, master, status in layout["instances"]:
        if master not in masters:
            print(f"FAIL: no LEF for master {master} of {name}")
            return 1
        width, height, lef_class = masters[master]
        if macro(lef_class):
            macro_area += width * height
        elif standard_cell(lef_class):
            cell_area += width * height
            cell_count += 1

    utilization = 100.0 * (cell_area + macro_area) / core
    print("core margins " + " ".join(f"{margin / units:.2f}" for margin in margins) + f" um, core area {core:.0f} um2")
    print(f"{cell_count} standard cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, fill and decap left out")
    print(f"FIGURE utilization_pct {utilization:.2f}")
    if utilization > arguments.max:
        print(f"FAIL: utilization {utilization:.2f}% is over {arguments.max:g}%")
        return 1
    if utilization < arguments.min:
        print(f"FAIL: utilization {utilization:.2f}% is under {arguments.min:g}%")
        return 1
    print(f"PASS: utilization {utilization:.2f}% is within {arguments.min:g}% to {arguments.max:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
