#!/usr/bin/env python3
"""Draws a routed layout with the cells that a change on it added, as a PNG: the outline of the die,
the macros, every placed cell in grey and the cells of the change in red, enlarged so that they show.
python3 scripts/eco_picture.py CHANGED.def BASE.def OUT.png --lef LEF ... [--width 900]"""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

BACKGROUND = (255, 255, 255)
OUTLINE = (0, 0, 0)
CELL = (200, 200, 200)
MACRO = (90, 90, 110)
NEW = (220, 20, 20)


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [tuple(int(value) for value in point)
           for point in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS")
    components = {}
    for name, master, x, y in re.findall(r"\n\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)",
                                         text[start:end]):
        components[name] = (master, int(x), int(y))
    return units, die, components


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("changed")
    parser.add_argument("base")
    parser.add_argument("out")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--cells", help="file for the names of the added cells, one a line")
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    units, die, components = read_def(args.changed)
    _, _, base = read_def(args.base)
    added = sorted(name for name, (master, _, _) in components.items()
                   if name not in base and not master.startswith(("sg13g2_fill", "sg13g2_decap")))
    if not added:
        print("FAIL: the changed layout adds no cell to the base")
        return 1

    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    left, bottom = min(xs), min(ys)
    scale = (args.width - 1) / (max(xs) - left)
    width = args.width
    height = int((max(ys) - bottom) * scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(x0, y0, x1, y1, colour):
        column0 = max(0, int((x0 - left) * scale))
        column1 = min(width - 1, int((x1 - left) * scale))
        row0 = max(0, height - 1 - int((y1 - bottom) * scale))
        row1 = min(height - 1, height - 1 - int((y0 - bottom) * scale))
        for row in range(row0, row1 + 1):
            offset = (row * width + column0) * 3
            pixels[offset:offset + (column1 - column0 + 1) * 3] = bytes(colour) * (column1 - column0 + 1)

    for name, (master, x, y) in components.items():
        size = sizes.get(master)
        if size is None:
            continue
        box = (x, y, x + size[0] * units, y + size[1] * units)
        fill(*box, MACRO if master.startswith("RM_") else CELL)

    # each added cell as a square of five pixels
    half = 2.0 / scale
    for name in added:
        master, x, y = components[name]
        fill(x - half, y - half, x + half, y + half, NEW)

    # outline of the die, one pixel wide
    for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1]) if len(die) > 2 else []:
        fill(min(x0, x1), min(y0, y1), max(x0, x1) + 1 / scale, max(y0, y1) + 1 / scale, OUTLINE)

    write_png(args.out, pixels, width, height)
    if args.cells:
        Path(args.cells).write_text("\n".join(added) + "\n")
    print(f"eco picture: {len(added)} added cells marked in {args.out} ({width} by {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
