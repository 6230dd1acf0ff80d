#!/usr/bin/env python3
"""Global-route usage of the channel between two macros, from the route guides."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from def_layout import LayoutError, read_lef

DIRECTIONS = {"Metal2": "V", "Metal3": "H", "Metal4": "V", "Metal5": "H"}


def macro_box(def_text, pattern, masters, scale):
    for name, master, x, y in re.findall(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                         def_text, re.M):
        if master in masters and masters[master][2].startswith("BLOCK") and re.search(pattern, name.replace("\\", "")):
            width, height, _ = masters[master]
            left, bottom = int(x) / scale, int(y) / scale
            return left, bottom, left + width, bottom + height
    raise LayoutError(f"no macro matches {pattern}")


def read_guides(path):
    """Each net's guide boxes as (x0, y0, x1, y1, layer) in database units."""
    guides = defaultdict(list)
    net = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0] in ("(", ")"):
            continue
        if len(words) == 1:
            net = words[0]
        elif len(words) == 5 and net is not None:
            guides[net].append((int(words[0]), int(words[1]), int(words[2]), int(words[3]), words[4]))
        else:
            raise LayoutError(f"{path}: cannot read '{line[:60]}'")
    if not guides:
        raise LayoutError(f"{path}: no guides")
    return guides


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("guide_file")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--below", required=True, help="pattern of the macro under the channel")
    parser.add_argument("--above", required=True, help="pattern of the macro over the channel")
    parser.add_argument("--pitch", action="append", required=True, help="LAYER=PITCH_UM across the layer's direction")
    parser.add_argument("--adjustment", action="append", default=[], help="LAYER=SHARE of capacity held back")
    arguments = parser.parse_args()

    try:
        masters, _ = read_lef(arguments.lef)
        def_text = Path(arguments.def_file).read_text(errors="replace")
        scale = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", def_text).group(1))
        below = macro_box(def_text, arguments.below, masters, scale)
        above = macro_box(def_text, arguments.above, masters, scale)
        guides = read_guides(arguments.guide_file)
    except (LayoutError, AttributeError, OSError) as error:
        print(f"FAIL: {error}")
        return 1
    pitches = {key: float(value) for key, value in (item.split("=") for item in arguments.pitch)}
    adjustments = {key: float(value) for key, value in (item.split("=") for item in arguments.adjustment)}

    # gcell size from the smallest guide box
    gcell = min(min(x1 - x0, y1 - y0) for boxes in guides.values() for x0, y0, x1, y1, _ in boxes)
    channel = (max(below[0], above[0]), below[3], min(below[2], above[2]), above[1])
    print("channel %.1f to %.1f um wide, %.1f to %.1f um high, gcells of %.2f um"
          % (channel[0], channel[2], channel[1], channel[3], gcell / scale))

    # usage of each gcell edge that a wire crosses, net by net
    usage = defaultdict(int)
    for boxes in guides.values():
        crossed = set()
        for x0, y0, x1, y1, layer in boxes:
            direction = DIRECTIONS.get(layer)
            if direction == "H":
                for x in range(x0 + gcell, x1, gcell):
                    crossed.add((layer, x, y0))
            elif direction == "V":
                for y in range(y0 + gcell, y1, gcell):
                    crossed.add((layer, x0, y))
        for edge in crossed:
            usage[edge] += 1

    def shares_in(region, layer, direction, capacity):
        x_start = int(region[0] * scale) // gcell * gcell
        y_start = int(region[1] * scale) // gcell * gcell
        shares = []
        for x in range(x_start, int(region[2] * scale), gcell):
            for y in range(y_start, int(region[3] * scale), gcell):
                x_um, y_um = x / scale, y / scale
                if region[0] <= x_um and x_um + gcell / scale <= region[2] + 1e-6 \
                        and region[1] <= y_um and y_um + gcell / scale <= region[3] + 1e-6:
                    edge_x, edge_y = (x + gcell, y) if direction == "H" else (x, y + gcell)
                    shares.append(usage.get((layer, edge_x, edge_y), 0) / capacity)
        return shares

    # the channel against every used gcell edge of the die
    used = [edge for edge in usage]
    die = (min(x for _, x, _ in used) / scale, min(y for _, _, y in used) / scale,
           max(x for _, x, _ in used) / scale, max(y for _, _, y in used) / scale)
    print(f"{'layer':8s} {'region':8s} {'capacity':>9s} {'mean use':>9s} {'worst':>7s} {'edges over 80%':>15s} {'over 100%':>10s}")
    worst_share = 0.0
    for layer, direction in DIRECTIONS.items():
        if layer not in pitches:
            continue
        capacity = int(gcell / scale / pitches[layer]) * (1.0 - adjustments.get(layer, 0.0))
        for label, region in (("channel", channel), ("die", die)):
            shares = shares_in(region, layer, direction, capacity)
            if not shares:
                print(f"FAIL: no gcell of {layer} inside the {label}")
                return 1
            if label == "die":
                shares = [share for share in shares if share > 0]
            mean = sum(shares) / len(shares)
            worst = max(shares)
            if label == "channel":
                worst_share = max(worst_share, worst)
            print(f"{layer:8s} {label:8s} {capacity:9.2f} {100 * mean:8.1f}% {100 * worst:6.1f}% "
                  f"{sum(share > 0.8 for share in shares):15d} {sum(share > 1.0 for share in shares):10d}")
    print(f"FIGURE channel_worst_edge_pct {100 * worst_share:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
