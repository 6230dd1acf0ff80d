#!/usr/bin/env python3
"""Moves one shape of a base layer inside one cell of a GDS, in place."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", default="fdpch")
    parser.add_argument("--cell", default="sg13g2_nand2_2", help="cell whose shape moves, placed under the top")
    parser.add_argument("--layer", default="1/0", help="Activ drawing layer")
    parser.add_argument("--shift", type=float, default=0.01, help="move in x, um")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    cell = layout.cell(arguments.cell)
    if top is None or cell is None or cell.cell_index() not in top.called_cells():
        print(f"error: no cell {arguments.cell} under {arguments.top} in {arguments.gds}", file=sys.stderr)
        return 1
    layer_number, datatype = (int(part) for part in arguments.layer.split("/"))
    layer = layout.find_layer(layer_number, datatype)
    if layer is None or cell.shapes(layer).is_empty():
        print(f"error: {arguments.cell} draws nothing on {arguments.layer}", file=sys.stderr)
        return 1

    shape = next(iter(cell.shapes(layer).each()))
    before = shape.bbox().to_dtype(layout.dbu)
    shape.transform(db.Trans(round(arguments.shift / layout.dbu), 0))
    layout.write(arguments.gds)
    print(f"{arguments.cell}: shape {before} on {arguments.layer} moved {arguments.shift:g} um in {arguments.gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
