#!/usr/bin/env python3
"""Removes one spare cell group from a DEF, in place: its cells, its tie nets, and its pins on other nets."""

import argparse
import re
import sys
from pathlib import Path


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;\n(.*?)^END\s+{name}\b", text, re.M | re.S)
    if not match:
        raise ValueError(f"no {name} section")
    return match


def statements(body):
    return [item for item in re.split(r"(?<=;)\n", body) if item.strip()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--group", default="05", help="two-digit group number")
    parser.add_argument("--prefix", default="spare_")
    arguments = parser.parse_args()
    start = f"{arguments.prefix}g{int(arguments.group):02d}_"

    path = Path(arguments.def_file)
    text = path.read_text()
    try:
        components = section(text, "COMPONENTS")
        nets = section(text, "NETS")
    except ValueError as error:
        print(f"error: {path}: {error}", file=sys.stderr)
        return 1

    cells = statements(components.group(1))
    kept_cells = [cell for cell in cells if not cell.split()[1].startswith(start)]
    if len(kept_cells) == len(cells):
        print(f"error: no instance {start}* in {path}", file=sys.stderr)
        return 1

    # the group's own nets go, its pins leave the others
    pin = re.compile(rf"\(\s*{re.escape(start)}\S+\s+\S+\s*\)\s*")
    kept_nets = []
    dropped_nets = 0
    dropped_pins = 0
    for wire in statements(nets.group(1)):
        name = wire.split()[1]
        head, plus, tail = wire.partition("+")
        head, count = pin.subn("", head)
        if name.startswith(start) or (count and not re.search(r"\(\s*\S+\s+\S+\s*\)", head)):
            dropped_nets += 1
            continue
        dropped_pins += count
        kept_nets.append(head + plus + tail if plus else head)

    text = (text[:components.start()] + f"COMPONENTS {len(kept_cells)} ;\n" + "\n".join(kept_cells) + "\n"
            + text[components.end(1):nets.start()] + f"NETS {len(kept_nets)} ;\n" + "\n".join(kept_nets) + "\n"
            + text[nets.end(1):])
    path.write_text(text)
    print(f"spare group {int(arguments.group):02d} removed: {len(cells) - len(kept_cells)} instances, "
          f"{dropped_nets} nets, {dropped_pins} pins on other nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
