#!/usr/bin/env python3
"""Puts the routing of the changed nets, taken from the router's scratch DEF, into the patched DEF of a
metal-only change. Every other statement of the patched DEF is written out as it stands."""

import argparse
import re
import sys
from pathlib import Path

NET_START = re.compile(r"^\s*- (\S+)", re.M)


def section(text, name, path):
    match = re.search(rf"^{name}\s+(\d+)\s*;\n(.*?)^END\s+{name}\b[^\n]*\n", text, re.M | re.S)
    if not match:
        raise SystemExit(f"FAIL: {path} has no {name} section")
    return match


def statements(body, count, name, path):
    starts = [match.start() for match in NET_START.finditer(body)]
    items = {}
    order = []
    for index, start in enumerate(starts):
        end = starts[index + 1] if index + 1 < len(starts) else len(body)
        text = body[start:end]
        if not text.rstrip().endswith(";"):
            raise SystemExit(f"FAIL: {path}: unterminated {name} statement '{text.strip()[:60]}'")
        key = NET_START.match(text).group(1)
        if key in items:
            raise SystemExit(f"FAIL: {path}: {name} {key} appears twice")
        items[key] = text
        order.append(key)
    if len(items) != count:
        raise SystemExit(f"FAIL: {path}: {name} says {count}, found {len(items)}")
    return items, order


def connections(statement):
    """The pins of a net statement, without its wiring."""
    head = re.split(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b", statement)[0]
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patched", help="DEF with the edits and the changed nets unwired")
    parser.add_argument("routed", help="the router's DEF, with the changed nets routed")
    parser.add_argument("changed", help="the changed nets, one a line")
    parser.add_argument("out")
    arguments = parser.parse_args()

    patched_text = Path(arguments.patched).read_text()
    routed_text = Path(arguments.routed).read_text()
    changed = [line.strip() for line in Path(arguments.changed).read_text().splitlines() if line.strip()]

    patched_nets = section(patched_text, "NETS", arguments.patched)
    routed_nets = section(routed_text, "NETS", arguments.routed)
    patched_items, order = statements(patched_nets.group(2), int(patched_nets.group(1)), "net", arguments.patched)
    routed_items, _ = statements(routed_nets.group(2), int(routed_nets.group(1)), "net", arguments.routed)

    for name in changed:
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        key = next((candidate for candidate in (name, escaped) if candidate in patched_items), None)
        if key is None:
            raise SystemExit(f"FAIL: changed net {name} is not in {arguments.patched}")
        if key not in routed_items:
            raise SystemExit(f"FAIL: changed net {name} is not a routed net of {arguments.routed}")
        if sorted(connections(patched_items[key])) != sorted(connections(routed_items[key])):
            raise SystemExit(f"FAIL: net {name} has other pins in the router's DEF")
        if "ROUTED" in patched_items[key]:
            raise SystemExit(f"FAIL: changed net {name} still has wiring in {arguments.patched}")
        if len(connections(routed_items[key])) > 1 and "ROUTED" not in routed_items[key]:
            raise SystemExit(f"FAIL: changed net {name} came back from the router without wiring")
        patched_items[key] = routed_items[key]
    body = "".join(patched_items[key] for key in order)
    text = patched_text[:patched_nets.start(2)] + body + patched_text[patched_nets.end(2):]

    # vias that the router made for the new wires
    patched_vias = section(text, "VIAS", arguments.patched)
    routed_vias = section(routed_text, "VIAS", arguments.routed)
    via_items, via_order = statements(patched_vias.group(2), int(patched_vias.group(1)), "via", arguments.patched)
    new_vias, new_order = statements(routed_vias.group(2), int(routed_vias.group(1)), "via", arguments.routed)
    added = []
    for name in new_order:
        if name in via_items:
            if via_items[name] != new_vias[name]:
                raise SystemExit(f"FAIL: via {name} differs between the two DEFs")
            continue
        via_items[name] = new_vias[name]
        via_order.append(name)
        added.append(name)
    vias = "".join(via_items[name] for name in via_order)
    text = (text[:patched_vias.start(1)] + str(len(via_order)) + text[patched_vias.end(1):patched_vias.start(2)]
            + vias + text[patched_vias.end(2):])

    Path(arguments.out).write_text(text)
    print(f"splice: {len(changed)} routed nets put into {arguments.out}, {len(added)} vias added")
    return 0


if __name__ == "__main__":
    sys.exit(main())
