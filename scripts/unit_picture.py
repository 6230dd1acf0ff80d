#!/usr/bin/env python3
"""Draws a placed or routed layout as a PNG with every standard cell in the colour of its unit, the macros dark
and a legend of the units."""

import argparse
import struct
import sys
import zlib
from pathlib import Path

from check_floorplan import read_def, read_lef
from spare_picture import EMPTY_CELLS, Canvas, write_png

BACKGROUND = (255, 255, 255)
OUTLINE = (0, 0, 0)
OTHER = (205, 205, 205)
MACRO = (60, 60, 75)
TEXT = (0, 0, 0)
UNITS = {
    "u_sample_writer": (0, 90, 200),
    "u_sample_buffer": (90, 180, 240),
    "u_pass_scheduler": (240, 150, 0),
    "u_code_gen": (200, 180, 0),
    "u_despreader": (220, 20, 20),
    "u_channel_est": (0, 160, 110),
    "u_combiner": (210, 100, 170),
    "u_sir_unit": (120, 50, 180),
    "u_record_out": (140, 85, 35),
    "u_apb_bridge": (0, 200, 210),
    "u_cfg_regs": (110, 160, 30),
    "u_mem_bist": (230, 0, 230),
}
TURNED = {"E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"}

# glyphs five pixels wide, seven tall above the baseline and two below
GLYPHS = {
    "a": "..... ..... .###. ....# .#### #...# .####",
    "b": "#.... #.... #.##. ##..# #...# #...# ####.",
    "c": "..... ..... .###. #.... #.... #...# .###.",
    "d": "....# ....# .##.# #..## #...# #...# .####",
    "e": "..... ..... .###. #...# ##### #.... .###.",
    "f": "..##. .#..# .#... ###.. .#... .#... .#...",
    "g": "..... ..... .#### #...# #...# #...# .#### ....# .###.",
    "h": "#.... #.... #.##. ##..# #...# #...# #...#",
    "i": "..#.. ..... .##.. ..#.. ..#.. ..#.. .###.",
    "j": "...#. ..... ..##. ...#. ...#. ...#. ...#. #..#. .##..",
    "k": "#.... #.... #..#. #.#.. ##... #.#.. #..#.",
    "l": ".##.. ..#.. ..#.. ..#.. ..#.. ..#.. .###.",
    "m": "..... ..... ##.#. #.#.# #.#.# #...# #...#",
    "n": "..... ..... #.##. ##..# #...# #...# #...#",
    "o": "..... ..... .###. #...# #...# #...# .###.",
    "p": "..... ..... ####. #...# #...# #...# ####. #.... #....",
    "q": "..... ..... .#### #...# #...# #...# .#### ....# ....#",
    "r": "..... ..... #.##. ##..# #.... #.... #....",
    "s": "..... ..... .###. #.... .###. ....# ####.",
    "t": ".#... .#... ###.. .#... .#... .#..# ..##.",
    "u": "..... ..... #...# #...# #...# #..## .##.#",
    "v": "..... ..... #...# #...# #...# .#.#. ..#..",
    "w": "..... ..... #...# #...# #.#.# #.#.# .#.#.",
    "x": "..... ..... #...# .#.#. ..#.. .#.#. #...#",
    "y": "..... ..... #...# #...# #...# #...# .#### ....# .###.",
    "z": "..... ..... ##### ...#. ..#.. .#... #####",
    "_": "..... ..... ..... ..... ..... ..... ..... #####",
    " ": "..... ..... ..... ..... ..... ..... .....",
}


def add_comment(path, text):
    data = Path(path).read_bytes()
    body = b"Comment\0" + text.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body) & 0xFFFFFFFF)
    Path(path).write_bytes(data[:-12] + chunk + data[-12:])


def unit_of(name):
    # first unit in the hierarchy, past a wrapper such as u_fdpch
    levels = name.replace("/", ".").split(".")[:-1]
    return next((level for level in levels if level in UNITS), None)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout")
    parser.add_argument("out")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--scale", type=int, default=2, help="pixels a dot of the legend's letters")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        layout = read_def(args.layout)
    except Exception as error:
        print(f"FAIL: cannot read the inputs: {type(error).__name__}: {error}")
        return 1
    components = [(name, item["master"], *item["location"], item["orient"])
                  for name, item in layout["components"].items() if item["location"]]
    unknown = sorted({master for _, master, *_ in components} - set(masters))
    if unknown:
        print(f"FAIL: no LEF for the masters {' '.join(unknown[:5])}" + (" and more" if len(unknown) > 5 else ""))
        return 1

    die = layout["die"]
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    left, bottom = min(xs), min(ys)
    scale = (args.width - 1) / (max(xs) - left)
    width = args.width
    die_height = int((max(ys) - bottom) * scale) + 1

    # legend size
    entries = list(UNITS.items()) + [("other cells", OTHER)]
    dot = args.scale
    pitch = 10 * dot
    margin = 5 * dot
    legend_width = 7 * dot + 4 * dot + max(len(name) for name, _ in entries) * 6 * dot
    legend_height = len(entries) * pitch - dot

    # The legend goes into the top-right corner when the outline leaves it free (the notch of the L) and below
    # the die otherwise.
    def inside_spans(y):
        crossings = sorted(x0 for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1])
                           if x0 == x1 and min(y0, y1) <= y < max(y0, y1))
        return list(zip(crossings[0::2], crossings[1::2]))

    legend_left = width - 1 - margin - legend_width
    legend_x = left + (legend_left - margin) / scale
    free = all(x1 <= legend_x for line in range(legend_height + 2 * margin)
               for _, x1 in inside_spans(max(ys) - (line + 0.5) / scale))
    if free:
        legend_top = margin
        height = die_height
    else:
        legend_left = margin
        legend_top = die_height + margin
        height = die_height + legend_height + 2 * margin
    canvas = Canvas(width, height, left, bottom, scale, die_height, BACKGROUND)
    column, row, paint, fill = canvas.column, canvas.row, canvas.paint, canvas.fill

    def box(name, master, x, y, orient):
        size_x, size_y = masters[master]["size"]
        if orient in TURNED:
            size_x, size_y = size_y, size_x
        return x, y, x + size_x, y + size_y

    # cells outside the units first, so that the units' cells stay on top
    counts = {unit: 0 for unit in UNITS}
    sums = {unit: [0.0, 0.0] for unit in UNITS}
    units = {}
    others = 0
    macros = []
    for item in components:
        name, master = item[0], item[1]
        if masters[master]["block"]:
            macros.append(item)
            continue
        if master.startswith(EMPTY_CELLS):
            continue
        unit = unit_of(name)
        if unit is None:
            fill(*box(*item), OTHER)
            others += 1
            continue
        units[name] = unit

    for item in components:
        unit = units.get(item[0])
        if unit is None:
            continue
        x0, y0, x1, y1 = box(*item)
        fill(x0, y0, x1, y1, UNITS[unit])
        counts[unit] += 1
        sums[unit][0] += (x0 + x1) / 2
        sums[unit][1] += (y0 + y1) / 2

    # macros, dark with a light edge
    for item in macros:
        x0, y0, x1, y1 = box(*item)
        paint(column(x0), row(y1), column(x1), row(y0), BACKGROUND)
        paint(column(x0) + 1, row(y1) + 1, column(x1) - 1, row(y0) - 1, MACRO)

    # outline of the die, one pixel wide
    for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1]):
        fill(min(x0, x1), min(y0, y1), max(x0, x1) + 1 / scale, max(y0, y1) + 1 / scale, OUTLINE)

    # legend
    for index, (name, colour) in enumerate(entries):
        top = legend_top + index * pitch
        paint(legend_left, top, legend_left + 7 * dot - 1, top + 7 * dot - 1, OUTLINE)
        paint(legend_left + 1, top + 1, legend_left + 7 * dot - 2, top + 7 * dot - 2, colour)
        for position, letter in enumerate(name):
            text_left = legend_left + 11 * dot + position * 6 * dot
            for line, dots in enumerate(GLYPHS[letter].split()):
                for offset, value in enumerate(dots):
                    if value == "#":
                        x = text_left + offset * dot
                        y = top + line * dot
                        paint(x, y, x + dot - 1, y + dot - 1, TEXT)

    write_png(args.out, canvas.pixels, width, height)
    add_comment(args.out, f"generated by scripts/unit_picture.py from {Path(args.layout).name}")
    print(f"unit picture: {sum(counts.values())} cells in {len(UNITS)} units, {others} other cells and "
          f"{len(macros)} macros in {args.out} ({width} by {height})")
    for unit, count in counts.items():
        if count:
            print(f"  {unit:<17} {count:>6} cells, centre at ({sums[unit][0] / count:.0f}, "
                  f"{sums[unit][1] / count:.0f}) um")
        else:
            print(f"  {unit:<17}      0 cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
