#!/usr/bin/env python3
"""TopMetal2 shapes of a GDS, and the kit's wide-line spacing rule TM2.bR on them."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell, if the GDS has more than one")
    parser.add_argument("--layer", default="134/0", help="TopMetal2 drawing layer")
    parser.add_argument("--space", type=float, default=5.0, help="least space in um")
    parser.add_argument("--width", type=float, default=5.0, help="the rule holds where a line is wider than this")
    parser.add_argument("--run", type=float, default=50.0, help="and the lines run side by side for more than this")
    arguments = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        print(f"FAIL: cannot read {arguments.gds}: {error}")
        return 1
    if arguments.top:
        top = layout.cell(arguments.top)
        if top is None:
            print(f"FAIL: no cell {arguments.top} in {arguments.gds}")
            return 1
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            print(f"FAIL: {arguments.gds} has {len(tops)} top cells, name one with --top")
            return 1
        top = tops[0]

    layer_number, datatype = (int(part) for part in arguments.layer.split("/"))
    layer = layout.find_layer(layer_number, datatype)
    shapes = 0
    region = db.Region()
    if layer is not None:
        iterator = top.begin_shapes_rec(layer)
        while not iterator.at_end():
            shapes += 1
            iterator.next()
        region = db.Region(top.begin_shapes_rec(layer)).merged()
    print(f"{top.name}: {shapes} shapes on TopMetal2 ({arguments.layer}), {region.count()} after merging")

    # wide parts survive shrinking by half the width and growing back
    unit = layout.dbu
    half_width = round(arguments.width / 2 / unit)
    wide = region.sized(-half_width).sized(half_width)

    # the wide parts lie inside the lines that they are measured against, which would shield every
    # pair, so shielding is off and a pair of two wide lines, found from both sides, is counted once
    pairs = wide.separation_check(region, round(arguments.space / unit),
                                  metrics=db.Metrics.Projection,
                                  min_projection=round(arguments.run / unit) + 1,
                                  shielded=False)
    violations = {}
    for pair in pairs.each():
        violations.setdefault(str(pair.bbox()), pair)
    for pair in list(violations.values())[:10]:
        box = pair.bbox().to_dtype(unit)
        print(f"TM2.bR: {pair.distance() * unit:.3f} um apart within {box}")
    print(f"FIGURE tm2_br_violations {len(violations)}")
    if violations:
        print(f"FAIL: {len(violations)} TopMetal2 spacings under {arguments.space:g} um beside a line wider than "
              f"{arguments.width:g} um over more than {arguments.run:g} um")
        return 1
    print("PASS: no TopMetal2 wide-line spacing violation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
