#!/usr/bin/env python3
"""Rewrites the obstructions of a block's LEF abstract to the die polygon of its DEF, and fails where
an obstruction or a pin lies in the notch (the bounding box less the die) or a signal pin leaves the die
edge."""

import argparse
import re
import sys

import klayout.db as db

from def_layout import LayoutError, read_text


def die_polygon(def_path, dbu):
    text = read_text(def_path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    if not units or not die:
        raise LayoutError(f"{def_path}: UNITS or DIEAREA missing")
    scale = dbu * float(units.group(1))
    points = [db.Point(round(int(x) / scale), round(int(y) / scale))
              for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        return db.Region(db.Box(points[0], points[1]))
    if len(points) < 4:
        raise LayoutError(f"{def_path}: cannot read DIEAREA")
    return db.Region(db.Polygon(points))


def read_abstract(path, dbu):
    """The LEF split into the text before OBS, the pins with their shapes, the obstructions and the
    text after OBS."""
    lines = read_text(path).splitlines()
    obs_start = next((index for index, line in enumerate(lines) if line.strip() == "OBS"), None)
    if obs_start is None:
        raise LayoutError(f"{path}: no OBS section")
    obs_end = next((index for index in range(obs_start + 1, len(lines)) if lines[index].strip() == "END"), None)
    if obs_end is None:
        raise LayoutError(f"{path}: OBS section not closed")

    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    for number, line in enumerate(lines[:obs_start], 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"use": "SIGNAL", "direction": "", "shapes": []}
        elif pin is None:
            continue
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            x1, y1, x2, y2 = (round(float(value) / dbu) for value in words[1:5])
            pins[pin]["shapes"].append((layer, db.Box(x1, y1, x2, y2)))
        elif words[0] in ("POLYGON", "VIA", "PATH"):
            raise LayoutError(f"{path}:{number}: pin {pin} has a {words[0]} shape, which this script does not read")
    if macro is None or size is None or not pins:
        raise LayoutError(f"{path}: MACRO, SIZE or PIN missing")

    obstructions = []
    for number, line in enumerate(lines[obs_start + 1:obs_end], obs_start + 2):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            x1, y1, x2, y2 = (round(float(value) / dbu) for value in words[1:5])
            obstructions.append((layer, db.Box(x1, y1, x2, y2)))
        else:
            raise LayoutError(f"{path}:{number}: cannot read this obstruction: {line.strip()}")
    return lines[:obs_start], macro, size, pins, obstructions, lines[obs_end + 1:]


def rectangles(region):
    boxes = []
    for polygon in region.merged().each():
        for part in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
            if not part.is_box():
                raise LayoutError("the die polygon is not rectilinear")
            boxes.append(part.bbox())
    return sorted(boxes, key=lambda box: (box.bottom, box.left))


def supply_pins_last(head, pins):
    """The text before OBS with the supply pins moved behind the signal pins, each group in its order. The
    abstract writer lists pins in the database's order, which a database read from a DEF does not keep."""
    starts = [index for index, line in enumerate(head) if line.split()[:1] == ["PIN"]]
    if not starts:
        return head
    blocks = []
    for start in starts:
        name = head[start].split()[1]
        end = next(index for index in range(start, len(head)) if head[index].split() == ["END", name])
        blocks.append((name, head[start:end + 1]))
    last = next(index for index in range(starts[-1], len(head)) if head[index].split() == ["END", blocks[-1][0]])
    if sum(len(block) for _, block in blocks) != last + 1 - starts[0]:
        raise LayoutError("text between the pins of the abstract")
    ordered = [block for name, block in blocks if pins[name]["use"] not in ("POWER", "GROUND")]
    ordered += [block for name, block in blocks if pins[name]["use"] in ("POWER", "GROUND")]
    return head[:starts[0]] + [line for block in ordered for line in block] + head[last + 1:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract", help="LEF written by the abstract writer")
    parser.add_argument("def_file", help="routed DEF, for the die polygon")
    parser.add_argument("output")
    parser.add_argument("--layers", default="Metal1 Metal2 Metal3 Metal4 Metal5", help="obstructed layers")
    parser.add_argument("--signal-layers", default="Metal2 Metal3", help="layers of the signal pins")
    parser.add_argument("--supply-layers", default="TopMetal1", help="layers of the supply pins")
    parser.add_argument("--clearance", type=float, default=0.48,
                        help="gap in um between a pin and the obstruction of its layer")
    arguments = parser.parse_args()
    dbu = 0.001

    try:
        die = die_polygon(arguments.def_file, dbu)
        head, macro, size, pins, _, tail = read_abstract(arguments.abstract, dbu)
        head = supply_pins_last(head, pins)
    except (LayoutError, OSError) as error:
        print(f"FAIL: {error}")
        return 1

    box = die.bbox()
    failures = []
    if (box.left, box.bottom, box.width(), box.height()) != (0, 0, round(size[0] / dbu), round(size[1] / dbu)):
        failures.append(f"SIZE {size[0]} BY {size[1]} is not the die's bounding box {box}")
    notch = db.Region(box) - die
    edges = die.edges()
    layers = arguments.layers.split()
    signal_layers = arguments.signal_layers.split()
    supply_layers = arguments.supply_layers.split()

    # pins stay inside the die, signal pins on its edge
    cutouts = {layer: db.Region() for layer in layers}
    sides = {}
    for name, pin in pins.items():
        supply = pin["use"] in ("POWER", "GROUND")
        allowed = supply_layers if supply else signal_layers
        for layer, shape in pin["shapes"]:
            if layer not in allowed:
                failures.append(f"pin {name} has a shape on {layer}, not on {' or '.join(allowed)}")
            if not (db.Region(shape) & notch).is_empty():
                failures.append(f"pin {name} has a shape in the notch at {shape}")
            if not supply:
                touching = [edge for edge in edges.each() if edge.bbox().touches(shape)]
                if not touching:
                    failures.append(f"pin {name} does not reach the die edge at {shape}")
                else:
                    side = "vertical" if touching[0].dx() == 0 else "horizontal"
                    sides.setdefault((side, layer), 0)
                    sides[(side, layer)] += 1
            if layer in cutouts:
                cutouts[layer].insert(shape.enlarged(round(arguments.clearance / dbu)))

    # the die polygon on every blocked layer, short of the pins
    obstruction = ["  OBS", "    LAYER OVERLAP ;"]
    obstruction += [f"      RECT {b.left * dbu:g} {b.bottom * dbu:g} {b.right * dbu:g} {b.top * dbu:g} ;"
                    for b in rectangles(die)]
    shapes = 0
    for layer in layers:
        blocked = rectangles(die - cutouts[layer])
        obstruction.append(f"    LAYER {layer} ;")
        obstruction += [f"      RECT {b.left * dbu:g} {b.bottom * dbu:g} {b.right * dbu:g} {b.top * dbu:g} ;"
                        for b in blocked]
        shapes += len(blocked)
    obstruction.append("  END")

    for failure in failures[:20]:
        print(f"FAIL: {failure}")
    if failures:
        print(f"FAIL: {len(failures)} faults in the abstract of {macro}")
        return 1

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(head + obstruction + tail) + "\n")

    # the written abstract again: nothing of it in the notch
    try:
        _, _, _, written_pins, written_obstructions, _ = read_abstract(arguments.output, dbu)
    except LayoutError as error:
        print(f"FAIL: {error}")
        return 1
    written = [(f"pin {name} on {layer}", shape) for name, pin in written_pins.items() for layer, shape in pin["shapes"]]
    written += [(f"obstruction on {layer}", shape) for layer, shape in written_obstructions]
    stray = [(label, shape) for label, shape in written if not (db.Region(shape) & notch).is_empty()]
    for label, shape in stray[:20]:
        print(f"FAIL: {label} in the notch at {shape}")
    if stray or not written_obstructions:
        print(f"FAIL: {arguments.output} has {len(stray)} shapes in the notch and {len(written_obstructions)} obstructions")
        return 1
    supply_shapes = sum(len(pin["shapes"]) for pin in pins.values() if pin["use"] in ("POWER", "GROUND"))
    outline = " ".join(f"({point.x * dbu:g} {point.y * dbu:g})" for point in next(die.each()).each_point_hull())
    print(f"{macro}: die {outline}, notch of {notch.area() * dbu * dbu:.0f} um2")
    print(f"{len(pins)} pins, {supply_shapes} supply shapes on {' '.join(supply_layers)}, signal pins on the edge: "
          + ", ".join(f"{count} {side} on {layer}" for (side, layer), count in sorted(sides.items())))
    print(f"obstructions: {shapes} rectangles on {' '.join(layers)}; of {len(written)} shapes, none in the notch")
    return 0


if __name__ == "__main__":
    sys.exit(main())
