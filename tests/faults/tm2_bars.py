#!/usr/bin/env python3
"""Draws two TopMetal2 bars 6 um wide and 3 um apart over 60 um into the top cell of a GDS, in place."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", default="fdpch")
    parser.add_argument("--layer", default="134/0", help="TopMetal2 drawing layer")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        print(f"error: no cell {arguments.top} in {arguments.gds}", file=sys.stderr)
        return 1

    layer_number, datatype = (int(part) for part in arguments.layer.split("/"))
    layer = layout.layer(layer_number, datatype)
    for bottom in (0.0, 9.0):
        top.shapes(layer).insert(db.DBox(0.0, bottom, 60.0, bottom + 6.0))
    layout.write(arguments.gds)
    print(f"{arguments.gds}: two bars on {arguments.layer} in {arguments.top}, 3 um apart over 60 um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
