#!/usr/bin/env python3
"""Fails unless a rebuilt GDS and DEF match a layout digest in every layer and section."""

import argparse
import sys

from layout_digest import DigestError, def_entries, gds_entries, layer_names, read_digest

REQUIRED = ["components", "pins", "specialnets.connections", "nets.connections"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("digest", help="digest of the layout, such as one committed with a release")
    parser.add_argument("gds")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("--top", default="fdpch")
    parser.add_argument("--lyp", required=True, help="the kit's layer properties, for layer names")
    parser.add_argument("--map", help="the kit's stream layer map, for names that the properties lack")
    arguments = parser.parse_args()

    try:
        committed = read_digest(arguments.digest)
        names = layer_names(arguments.lyp, arguments.map)
        rebuilt = {}
        for entry in gds_entries(arguments.gds, arguments.top, names) + def_entries(arguments.def_file):
            rebuilt[entry[:3]] = entry[3:]
    except DigestError as error:
        print(f"FAIL: {error}")
        return 1

    # both sources in the committed file, so that a digest of half the layout cannot pass
    sections = {key[1] for key in committed if key[0] == "def"}
    missing_sections = [section for section in REQUIRED if section not in sections]
    if not any(key[0] == "gds" for key in committed):
        missing_sections.insert(0, "GDS layers")
    if missing_sections:
        print(f"FAIL: {arguments.digest} has no {', '.join(missing_sections)}")
        return 1

    differences = []
    for key in sorted(set(committed) | set(rebuilt), key=lambda key: (key[0] != "gds", key)):
        label = " ".join(key if key[2] != "-" else key[:2])
        if key not in rebuilt:
            differences.append(f"{label}: {committed[key][0]} in the digest, missing in the rebuild")
        elif key not in committed:
            differences.append(f"{label}: {rebuilt[key][0]} in the rebuild, not in the digest")
        elif committed[key] != rebuilt[key]:
            count, _ = committed[key]
            differences.append(f"{label}: digest differs ({count} in the digest, {rebuilt[key][0]} in the rebuild)")

    layers = sum(1 for key in committed if key[0] == "gds")
    print(f"{arguments.digest}: {layers} GDS layers and {len(committed) - layers} DEF entries")
    print(f"rebuild: {arguments.gds} and {arguments.def_file}, {len(rebuilt)} entries")
    for line in differences:
        print(f"FAIL: {line}")
    print(f"FIGURE layout_digest_differences {len(differences)}")
    if differences:
        print(f"FAIL: the rebuild differs from {arguments.digest} in {len(differences)} entries")
        return 1
    print(f"PASS: every one of the {len(committed)} entries matches")
    return 0


if __name__ == "__main__":
    sys.exit(main())
