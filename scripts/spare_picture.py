#!/usr/bin/env python3
"""Draws a layout as a PNG with each spare cell group as a red box beside its number, and a group with
spares in use (--used) in green."""

import argparse
import struct
import sys
import zlib
from pathlib import Path

from check_floorplan import read_def, read_lef
from check_spares import SPARE_PREFIX, spare_groups

BACKGROUND = (255, 255, 255)
OUTLINE = (0, 0, 0)
CELL = (200, 200, 200)
MACRO = (90, 90, 110)
GROUP = (220, 20, 20)
USED_GROUP = (20, 170, 40)
LABEL = (20, 20, 160)
EMPTY_CELLS = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")

# digits of three by five pixels
DIGITS = {
    "0": ["111", "101", "101", "101", "111"],
    "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"],
    "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"],
    "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"],
    "7": ["111", "001", "001", "001", "001"],
    "8": ["111", "101", "111", "101", "111"],
    "9": ["111", "101", "111", "001", "111"],
}


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


class Canvas:
    """RGB pixels over a layout, x to the right, y upward from (left, bottom) at scale pixels per um."""

    def __init__(self, width, height, left, bottom, scale, layout_rows, background):
        self.width = width
        self.height = height
        self.left = left
        self.bottom = bottom
        self.scale = scale
        self.layout_rows = layout_rows
        self.pixels = bytearray(background * (width * height))

    def column(self, x):
        return int((x - self.left) * self.scale)

    def row(self, y):
        return self.layout_rows - 1 - int((y - self.bottom) * self.scale)

    def paint(self, column0, row0, column1, row1, colour):
        column0, column1 = max(0, column0), min(self.width - 1, column1)
        for line in range(max(0, row0), min(self.height - 1, row1) + 1):
            if column1 >= column0:
                offset = (line * self.width + column0) * 3
                self.pixels[offset:offset + (column1 - column0 + 1) * 3] = bytes(colour) * (column1 - column0 + 1)

    def fill(self, x0, y0, x1, y1, colour):
        self.paint(self.column(x0), self.row(y1), self.column(x1), self.row(y0), colour)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout")
    parser.add_argument("out")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--prefix", default=SPARE_PREFIX)
    parser.add_argument("--marker", type=int, default=9, help="least size of a group's box, in pixels")
    parser.add_argument("--scale", type=int, default=2, help="pixels a dot of the digits")
    parser.add_argument("--used", help="spares in use, one a line")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        layout = read_def(args.layout)
    except Exception as error:
        print(f"FAIL: cannot read the inputs: {type(error).__name__}: {error}")
        return 1
    die = layout["die"]
    components = {name: (item["master"], *item["location"]) for name, item in layout["components"].items()
                  if item["location"]}
    sizes = {master: entry["size"] for master, entry in masters.items()}
    groups, stray = spare_groups(components, args.prefix)
    if not groups:
        print(f"FAIL: no placed spare group in {args.layout}")
        return 1
    unknown = sorted({components[name][0] for group in groups.values() for name in group.values()} - set(sizes))
    if unknown:
        print(f"FAIL: no LEF for the spare masters {' '.join(unknown)}")
        return 1

    used = set()
    if args.used:
        try:
            used = {line.strip() for line in Path(args.used).read_text().splitlines()
                    if line.strip() and not line.startswith("#")}
        except OSError as error:
            print(f"FAIL: cannot read {args.used}: {error.strerror}")
            return 1
        missing = sorted(used - {name for group in groups.values() for name in group.values()})
        if missing:
            print(f"FAIL: {len(missing)} spares in use are not in the layout, first {missing[0]}")
            return 1

    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    left, bottom = min(xs), min(ys)
    scale = (args.width - 1) / (max(xs) - left)
    width = args.width
    height = int((max(ys) - bottom) * scale) + 1
    canvas = Canvas(width, height, left, bottom, scale, height, BACKGROUND)
    column, row, paint, fill = canvas.column, canvas.row, canvas.paint, canvas.fill

    # cells and macros
    spares = {name for group in groups.values() for name in group.values()}
    for name, (master, x, y) in components.items():
        size = sizes.get(master)
        if size is None or name in spares or master.startswith(EMPTY_CELLS):
            continue
        fill(x, y, x + size[0], y + size[1], MACRO if masters[master]["block"] else CELL)

    # outline of the die, one pixel wide
    for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1]):
        fill(min(x0, x1), min(y0, y1), max(x0, x1) + 1 / scale, max(y0, y1) + 1 / scale, OUTLINE)

    # groups, each a box of at least the marker size with its number beside it
    for number, group in sorted(groups.items()):
        boxes = [(x, y, x + sizes[master][0], y + sizes[master][1])
                 for master, x, y in (components[name] for name in group.values())]
        column0, column1 = column(min(box[0] for box in boxes)), column(max(box[2] for box in boxes))
        row0, row1 = row(max(box[3] for box in boxes)), row(min(box[1] for box in boxes))
        grow_x = max(0, args.marker - (column1 - column0 + 1))
        grow_y = max(0, args.marker - (row1 - row0 + 1))
        column0, column1 = column0 - grow_x // 2, column1 + grow_x - grow_x // 2
        row0, row1 = row0 - grow_y // 2, row1 + grow_y - grow_y // 2
        paint(column0 - 1, row0 - 1, column1 + 1, row1 + 1, OUTLINE)
        paint(column0, row0, column1, row1, USED_GROUP if used & set(group.values()) else GROUP)

        text_width = len(number) * 4 * args.scale
        text_height = 5 * args.scale
        text_column = column1 + 3 if column1 + 3 + text_width < width else column0 - 3 - text_width
        text_row = max(0, row0 - text_height - 2)
        paint(text_column - 1, text_row - 1, text_column + text_width, text_row + text_height, BACKGROUND)
        for index, digit in enumerate(number):
            for line, dots in enumerate(DIGITS[digit]):
                for dot, value in enumerate(dots):
                    if value == "1":
                        x = text_column + (index * 4 + dot) * args.scale
                        y = text_row + line * args.scale
                        paint(x, y, x + args.scale - 1, y + args.scale - 1, LABEL)

    write_png(args.out, canvas.pixels, width, height)
    in_use = sum(1 for group in groups.values() if used & set(group.values()))
    print(f"spare picture: {len(groups)} groups marked in {args.out} ({width} by {height}), {in_use} with spares in use"
          + (f", {len(stray)} spare instances fit no group" if stray else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
