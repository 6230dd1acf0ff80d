#!/usr/bin/env python3
"""Compares the GDS of a metal-only change with the layout digest of its base and lists the masks to remake.
With --def, the change's DEF must also match the digest in everything but the regular nets and the via
definitions: cells, pins, blockages, rows, tracks and the power grid's wiring."""

import argparse
import sys
from pathlib import Path

from layout_digest import DigestError, def_entries, gds_entries, layer_names, read_digest

MASKS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"]
FREE_DEF_SECTIONS = ("nets", "nets.connections", "nets.vias", "vias")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("digest", help="digest of the base layout")
    parser.add_argument("gds", help="GDS of the change")
    parser.add_argument("--top", default="fdpch")
    parser.add_argument("--lyp", required=True, help="the kit's layer properties, for layer names")
    parser.add_argument("--map", help="the kit's stream layer map, for names that the properties lack")
    parser.add_argument("--list", required=True, help="file for the masks to remake")
    parser.add_argument("--def", dest="def_file", help="DEF of the change, held outside its regular nets")
    arguments = parser.parse_args()

    # a list left from an earlier run must not outlive a failing one
    listing = Path(arguments.list)
    listing.unlink(missing_ok=True)

    try:
        digest = read_digest(arguments.digest)
        base = {key[1]: (key[2],) + value for key, value in digest.items() if key[0] == "gds"}
        names = layer_names(arguments.lyp, arguments.map)
        changed = {entry[1]: entry[2:] for entry in gds_entries(arguments.gds, arguments.top, names)}
        base_def = {key[1:]: value for key, value in digest.items()
                    if key[0] == "def" and key[1] not in FREE_DEF_SECTIONS}
        changed_def = {}
        if arguments.def_file:
            changed_def = {entry[1:3]: entry[3:] for entry in def_entries(arguments.def_file)
                           if entry[1] not in FREE_DEF_SECTIONS}
    except DigestError as error:
        print(f"FAIL: {error}")
        return 1
    if not base:
        print(f"FAIL: {arguments.digest} has no GDS layers")
        return 1

    failures = []
    remake = {}
    for layer in sorted(set(base) | set(changed), key=lambda text: tuple(int(part) for part in text.split("/"))):
        if layer not in changed:
            failures.append(f"{layer} {base[layer][0]}: in the base layout, missing in the change")
        elif layer not in base:
            failures.append(f"{layer} {changed[layer][0]}: drawn in the change, not in the base layout")
        elif base[layer] != changed[layer]:
            name, count, _ = base[layer]
            mask = name.split(".")[0]
            detail = f"{layer} {name}: {count} shapes in the base, {changed[layer][1]} in the change"
            if mask in MASKS:
                remake.setdefault(mask, []).append(layer)
                print(f"changed: {detail}")
            else:
                failures.append(f"{detail}, on a layer that must be held")

    # the DEF outside the regular nets: cells, pins, blockages and the power grid
    if arguments.def_file:
        if not base_def:
            failures.append(f"{arguments.digest} has no DEF entries to hold")
        for key in sorted(set(base_def) | set(changed_def)):
            label = " ".join(key)
            if key not in changed_def:
                failures.append(f"def {label}: in the base layout, missing in the change")
            elif key not in base_def:
                failures.append(f"def {label}: in the change, not in the base layout")
            elif base_def[key] != changed_def[key]:
                failures.append(f"def {label}: {base_def[key][0]} items in the base, {changed_def[key][0]} in the "
                                f"change, digest differs")
        print(f"{arguments.def_file}: {len(changed_def)} DEF entries outside the regular nets against "
              f"{len(base_def)} in the base")

    held = sum(1 for layer in base if base[layer][0].split(".")[0] not in MASKS)
    print(f"{arguments.gds}: {len(changed)} layers against {len(base)} in the base, {held} of them held")
    for line in failures:
        print(f"FAIL: {line}")
    ordered = [mask for mask in MASKS if mask in remake]
    print(f"masks to remake: {' '.join(ordered) if ordered else 'none'}")
    print(f"FIGURE held_layers_changed {len(failures)}")
    print(f"FIGURE masks_to_remake {len(ordered)}")
    if failures:
        print(f"FAIL: held layers or DEF entries changed, missing or added: {len(failures)}")
        return 1

    lines = [f"# masks to remake, {arguments.gds} against {arguments.digest}"]
    lines += [f"{mask} {' '.join(remake[mask])}" for mask in ordered]
    listing.parent.mkdir(parents=True, exist_ok=True)
    listing.write_text("\n".join(lines) + "\n")
    print(f"PASS: every held layer matches the base layout, the masks to remake are listed in {arguments.list}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
