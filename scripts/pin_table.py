#!/usr/bin/env python3
"""Writes the outline, the signal pins and the supply pins of a routed DEF as CSV tables for the
integration notes."""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

from def_layout import LayoutError, read_text

BIT = re.compile(r"^(?P<base>.+)\[(?P<bit>\d+)\]$")


def read_pins(text, scale):
    section = re.search(r"^\s*PINS\s+\d+\s*;(.*?)^\s*END\s+PINS", text, re.M | re.S)
    if not section:
        raise LayoutError("no PINS section")
    pins = []
    for statement in section.group(1).split(";"):
        if not statement.strip():
            continue
        header = re.match(r"\s*-\s+(\S+)", statement)
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
        use = re.search(r"\+\s*USE\s+(\w+)", statement)
        if not header or not direction:
            raise LayoutError(f"cannot read pin statement '{statement.strip()[:60]}'")
        shapes = []
        for port in re.split(r"\+\s*PORT\b", statement)[1:] or [statement]:
            place = re.search(r"\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            if not place:
                raise LayoutError(f"pin {header.group(1)} is not placed")
            if place.group(3) != "N":
                raise LayoutError(f"pin {header.group(1)} has orientation {place.group(3)}, only N is read")
            x0, y0 = int(place.group(1)), int(place.group(2))
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                shapes.append((layer, (x0 + int(x1)) / scale, (y0 + int(y1)) / scale,
                               (x0 + int(x2)) / scale, (y0 + int(y2)) / scale))
        if not shapes:
            raise LayoutError(f"pin {header.group(1)} has no shape")
        pins.append({"name": header.group(1), "direction": direction.group(1).lower(),
                     "use": use.group(1) if use else "SIGNAL", "shapes": shapes})
    return pins


def edge_of(shape, outline):
    """Name of the outline edge that the shape touches, and the position of its centre along it."""
    _, x1, y1, x2, y2 = shape
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    for (ax, ay), (bx, by) in zip(outline, outline[1:] + outline[:1]):
        if ax == bx and x1 <= ax <= x2 and min(ay, by) <= (y1 + y2) / 2 <= max(ay, by):
            name = "left" if ax == min(xs) else "right" if ax == max(xs) else "notch, vertical"
            return f"{name} (x = {ax:g})", (y1 + y2) / 2
        if ay == by and y1 <= ay <= y2 and min(ax, bx) <= (x1 + x2) / 2 <= max(ax, bx):
            name = "bottom" if ay == min(ys) else "top" if ay == max(ys) else "notch, horizontal"
            return f"{name} (y = {ay:g})", (x1 + x2) / 2
    return None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("folder", help="folder for outline.csv, pins.csv and supplies.csv")
    arguments = parser.parse_args()

    try:
        text = read_text(arguments.def_file)
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
        if not units or not die:
            raise LayoutError("UNITS or DIEAREA missing")
        scale = float(units.group(1))
        outline = [(int(x) / scale, int(y) / scale)
                   for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
        if len(outline) == 2:
            (x0, y0), (x1, y1) = outline
            outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
        pins = read_pins(text, scale)
    except LayoutError as error:
        print(f"FAIL: {arguments.def_file}: {error}")
        return 1
    folder = Path(arguments.folder)
    folder.mkdir(parents=True, exist_ok=True)

    # outline
    xs = sorted({x for x, _ in outline})
    ys = sorted({y for _, y in outline})
    area = 0.5 * abs(sum(ax * by - bx * ay for (ax, ay), (bx, by) in zip(outline, outline[1:] + outline[:1])))
    width, height = xs[-1] - xs[0], ys[-1] - ys[0]
    rows = [["Bounding box (LEF SIZE)", f"{xs[0]:g}, {ys[0]:g}", f"{xs[-1]:g}, {ys[-1]:g}",
             f"{width:,.2f} by {height:,.2f}", f"{width * height:,.0f}"],
            ["Die (the L)", "", "", "corners " + " ".join(f"({x:g}, {y:g})" for x, y in outline), f"{area:,.0f}"]]
    if len(outline) == 6:
        inner = [(x, y) for x, y in outline if xs[0] < x < xs[-1] and ys[0] < y < ys[-1]]
        if len(inner) != 1:
            print(f"FAIL: the die of {arguments.def_file} is not an L")
            return 1
        corner_x, corner_y = inner[0]
        notch_x = [x for x in (xs[0], xs[-1]) if not any(px == x and py > corner_y for px, py in outline)]
        notch_y = [y for y in (ys[0], ys[-1]) if not any(py == y and px > corner_x for px, py in outline)]
        box = sorted([corner_x, notch_x[0]]), sorted([corner_y, notch_y[0]])
        rows.append(["Notch (no part of the block)", f"{box[0][0]:g}, {box[1][0]:g}", f"{box[0][1]:g}, {box[1][1]:g}",
                     f"{box[0][1] - box[0][0]:,.2f} by {box[1][1] - box[1][0]:,.2f}",
                     f"{(box[0][1] - box[0][0]) * (box[1][1] - box[1][0]):,.0f}"])
    elif len(outline) != 4:
        print(f"FAIL: the die of {arguments.def_file} has {len(outline)} corners")
        return 1
    with open(folder / "outline.csv", "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["Shape", "Lower left (um)", "Upper right (um)", "Size (um)", "Area (um2)"])
        writer.writerows(rows)

    # signal pins, a row for each bus or single port
    groups = defaultdict(list)
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        match = BIT.match(pin["name"])
        base, bit = (match.group("base"), int(match.group("bit"))) if match else (pin["name"], None)
        for shape in pin["shapes"]:
            edge, position = edge_of(shape, outline)
            if edge is None:
                print(f"FAIL: pin {pin['name']} touches no edge of the die")
                return 1
            groups[(base, pin["direction"], edge, shape[0])].append((bit, position))
    rows = []
    for (base, direction, edge, layer), bits in groups.items():
        bits.sort(key=lambda item: (item[0] is None, item[0]))
        positions = [position for _, position in bits]
        if bits[0][0] is None:
            rows.append([f"``{base}``", direction, edge, layer, f"{positions[0]:,.2f}", "", ""])
            continue
        steps = [round(abs(b - a), 3) for a, b in zip(positions, positions[1:])]
        pitch = f"{min(steps):g}" if min(steps) == max(steps) else f"{min(steps):g} to {max(steps):g}"
        rows.append([f"``{base}[{bits[-1][0]}:{bits[0][0]}]``", direction, edge, layer,
                     f"{positions[0]:,.2f}", f"{positions[-1]:,.2f}", pitch])
    rows.sort(key=lambda row: (row[2], float(row[4].replace(",", ""))))
    with open(folder / "pins.csv", "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["Port", "Direction", "Edge (um)", "Layer", "Bit 0 or port at (um)", "Last bit at (um)",
                         "Pitch (um)"])
        writer.writerows(rows)

    # supply pins
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        by_layer = defaultdict(list)
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            by_layer[layer].append((x1, y1, x2, y2))
        for layer, boxes in sorted(by_layer.items()):
            boxes.sort()
            widths = {round(x2 - x1, 3) for x1, _, x2, _ in boxes}
            centres = [(x1 + x2) / 2 for x1, _, x2, _ in boxes]
            steps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
            bottoms = sorted({round(y1, 2) for _, y1, _, _ in boxes})
            tops = sorted({round(y2, 2) for _, _, _, y2 in boxes})
            rows.append([pin["name"], layer, len(boxes), "/".join(f"{w:g}" for w in sorted(widths)),
                         f"{centres[0]:,.2f}", f"{centres[-1]:,.2f}", "/".join(f"{s:g}" for s in sorted(steps)),
                         ", ".join(f"{y:,.2f}" for y in bottoms), ", ".join(f"{y:,.2f}" for y in tops)])
    if not rows:
        print(f"FAIL: {arguments.def_file} has no supply pin")
        return 1
    with open(folder / "supplies.csv", "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["Net", "Layer", "Straps", "Width (um)", "First centre x (um)", "Last centre x (um)",
                         "Pitch (um)", "Lower ends y (um)", "Upper ends y (um)"])
        writer.writerows(rows)

    signals = sum(1 for pin in pins if pin["use"] not in ("POWER", "GROUND"))
    print(f"{arguments.def_file}: {len(outline)} corners, {signals} signal pins in {len(groups)} rows, "
          f"{len(rows)} supply rows, tables in {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
