#!/usr/bin/env python3
"""Compares the GDS of a metal-only change with the committed layout digest and lists the masks to remake."""

import argparse
import sys
from pathlib import Path

from layout_digest import DigestError, gds_entries, layer_names, read_digest

MASKS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("digest", help="committed digest file of the released layout")
    parser.add_argument("gds", help="GDS of the change")
    parser.add_argument("--top", default="fdpch")
    parser.add_argument("--lyp", required=True, help="the kit's layer properties, for layer names")
    parser.add_argument("--map", help="the kit's stream layer map, for names that the properties lack")
    parser.add_argument("--list", required=True, help="file for the masks to remake")
    arguments = parser.parse_args()

    # a list left from an earlier run must not outlive a failing one
    listing = Path(arguments.list)
    listing.unlink(missing_ok=True)

    try:
        released = {key[1]: (key[2],) + value for key, value in read_digest(arguments.digest).items()
                    if key[0] == "gds"}
        names = layer_names(arguments.lyp, arguments.map)
        changed = {entry[1]: entry[2:] for entry in gds_entries(arguments.gds, arguments.top, names)}
    except DigestError as error:
        print(f"FAIL: {error}")
        return 1
    if not released:
        print(f"FAIL: {arguments.digest} has no GDS layers")
        return 1

    failures = []
    remake = {}
    for layer in sorted(set(released) | set(changed), key=lambda text: tuple(int(part) for part in text.split("/"))):
        if layer not in changed:
            failures.append(f"{layer} {released[layer][0]}: in the released layout, missing in the change")
        elif layer not in released:
            failures.append(f"{layer} {changed[layer][0]}: drawn in the change, not in the released layout")
        elif released[layer] != changed[layer]:
            name, count, _ = released[layer]
            mask = name.split(".")[0]
            detail = f"{layer} {name}: {count} shapes released, {changed[layer][1]} in the change"
            if mask in MASKS:
                remake.setdefault(mask, []).append(layer)
                print(f"changed: {detail}")
            else:
                failures.append(f"{detail}, on a layer that must be held")

    held = sum(1 for layer in released if released[layer][0].split(".")[0] not in MASKS)
    print(f"{arguments.gds}: {len(changed)} layers against {len(released)} released, {held} of them held")
    for line in failures:
        print(f"FAIL: {line}")
    ordered = [mask for mask in MASKS if mask in remake]
    print(f"masks to remake: {' '.join(ordered) if ordered else 'none'}")
    print(f"FIGURE held_layers_changed {len(failures)}")
    print(f"FIGURE masks_to_remake {len(ordered)}")
    if failures:
        print(f"FAIL: held layers changed, missing or added: {len(failures)}")
        return 1

    lines = [f"# masks to remake, {arguments.gds} against {arguments.digest}"]
    lines += [f"{mask} {' '.join(remake[mask])}" for mask in ordered]
    listing.parent.mkdir(parents=True, exist_ok=True)
    listing.write_text("\n".join(lines) + "\n")
    print(f"PASS: every held layer matches the released layout, the masks to remake are listed in {arguments.list}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
