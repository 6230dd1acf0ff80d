#!/usr/bin/env python3
"""Takes one leaf buffer out of the clock tree of a DEF, in place: its loads join the net that fed it."""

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


def connections(statement):
    head = statement.split("+")[0]
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--buffer", default="clkbuf_leaf_", help="start of the buffer's instance name")
    parser.add_argument("--input", default="A")
    parser.add_argument("--output", default="X")
    arguments = parser.parse_args()

    path = Path(arguments.def_file)
    text = path.read_text()
    try:
        components = section(text, "COMPONENTS")
        nets = section(text, "NETS")
    except ValueError as error:
        print(f"error: {path}: {error}", file=sys.stderr)
        return 1

    cells = statements(components.group(1))
    buffers = {cell.split()[1]: cell for cell in cells if cell.split()[1].startswith(arguments.buffer)}
    if not buffers:
        print(f"error: no instance {arguments.buffer}* in {path}", file=sys.stderr)
        return 1

    # nets on the inputs and outputs of the leaf buffers
    wires = statements(nets.group(1))
    feeding = {}
    driven = {}
    for index, wire in enumerate(wires):
        for instance, pin in connections(wire):
            if instance in buffers and pin == arguments.input:
                feeding[instance] = index
            elif instance in buffers and pin == arguments.output:
                driven[instance] = index

    # the buffer whose removal leaves the widest net
    def fanout(buffer):
        return len(connections(wires[feeding[buffer]])) + len(connections(wires[driven[buffer]])) - 3

    candidates = [buffer for buffer in buffers if buffer in feeding and buffer in driven]
    if not candidates:
        print(f"error: no {arguments.buffer}* buffer has nets on {arguments.input} and {arguments.output}",
              file=sys.stderr)
        return 1
    buffer = max(candidates, key=fanout)
    width = fanout(buffer)

    # the buffer's output net goes, its loads move to the input net
    loads = [pin for pin in connections(wires[driven[buffer]]) if pin[0] != buffer]
    moved = " ".join(f"( {instance} {pin} )" for instance, pin in loads)
    wires[feeding[buffer]] = wires[feeding[buffer]].replace(f"( {buffer} {arguments.input} )", moved, 1)
    feeding_name = wires[feeding[buffer]].split()[1]
    del wires[driven[buffer]]
    cells.remove(buffers[buffer])

    text = (text[:components.start()] + f"COMPONENTS {len(cells)} ;\n" + "\n".join(cells) + "\n"
            + text[components.end(1):nets.start()] + f"NETS {len(wires)} ;\n" + "\n".join(wires) + "\n"
            + text[nets.end(1):])
    path.write_text(text)
    print(f"{buffer} removed, its {len(loads)} loads moved to {feeding_name}, which now drives {width} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
