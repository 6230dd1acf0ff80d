#!/usr/bin/env python3
"""Moves one vertical Metal2 wire of a routed net sideways in a DEF and in its GDS, in place."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

WIRE = re.compile(r"^(\s*(?:\+ ROUTED|NEW) Metal2 \( )(\d+) (-?\d+)( \) \( \* )(-?\d+)( \)\s*)$", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("gds")
    parser.add_argument("--top", default="fdpch")
    parser.add_argument("--layer", default="10/0", help="Metal2 drawing layer")
    parser.add_argument("--shift", type=float, default=0.48, help="move in x, um")
    parser.add_argument("--min-length", type=float, default=5.0, help="take the first wire at least this long, um")
    arguments = parser.parse_args()

    path = Path(arguments.def_file)
    text = path.read_text()
    nets = re.search(r"^NETS \d+ ;$", text, re.M)
    if not nets:
        print(f"error: no NETS in {path}", file=sys.stderr)
        return 1
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    shift = round(arguments.shift * units)
    wire = None
    for match in WIRE.finditer(text, nets.end()):
        if abs(int(match.group(5)) - int(match.group(3))) >= arguments.min_length * units:
            wire = match
            break
    if wire is None:
        print(f"error: no vertical Metal2 wire of {arguments.min_length} um in {path}", file=sys.stderr)
        return 1
    x = int(wire.group(2))
    low, high = sorted((int(wire.group(3)), int(wire.group(5))))
    net = re.findall(r"^\s*- (\S+)", text[nets.end():wire.start()], re.M)[-1]

    # the merged GDS draws the wire as one shape in the top cell, centred on the DEF line
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    layer_number, datatype = (int(part) for part in arguments.layer.split("/"))
    layer = layout.find_layer(layer_number, datatype)
    if top is None or layer is None:
        print(f"error: no cell {arguments.top} or layer {arguments.layer} in {arguments.gds}", file=sys.stderr)
        return 1
    found = []
    for shape in top.shapes(layer).each():
        box = shape.bbox()
        if box.center().x == x and box.width() < box.height() and box.bottom <= low and box.top >= high \
                and box.height() - (high - low) <= box.width():
            found.append(shape)
    if len(found) != 1:
        print(f"error: {len(found)} shapes on {arguments.layer} match the wire of {net} at x {x}", file=sys.stderr)
        return 1
    before = found[0].bbox()
    found[0].transform(db.Trans(shift, 0))
    layout.write(arguments.gds)

    moved = f"{wire.group(1)}{x + shift} {wire.group(3)}{wire.group(4)}{wire.group(5)}{wire.group(6)}"
    path.write_text(text[:wire.start()] + moved + text[wire.end():])
    print(f"{net}: Metal2 wire at x {x / units:g} um from y {low / units:g} to {high / units:g} um "
          f"moved {arguments.shift:g} um in {path} and in {arguments.gds} ({before.to_dtype(layout.dbu)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
