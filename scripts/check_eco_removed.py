#!/usr/bin/env python3
"""Holds the base cells that a change on the routed layout removed to the named exceptions of its frozen
check: python3 scripts/check_eco_removed.py CHANGES.txt CONFIG.toml"""

import argparse
import sys
import tomllib
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("changes")
    parser.add_argument("config")
    arguments = parser.parse_args()

    removed = set()
    for line in Path(arguments.changes).read_text().splitlines():
        if line.startswith("removed:"):
            removed.update(line.split()[1:])
    with open(arguments.config, "rb") as handle:
        listed = {name for name in tomllib.load(handle)["frozen"]["except"] if "*" not in name}

    missing = sorted(removed - listed)
    extra = sorted(listed - removed)
    if missing or extra:
        print(f"FAIL: {arguments.config} lists {len(listed)} removed cells, the change removed {len(removed)}; "
              f"not listed: {' '.join(missing[:10])}; listed but kept: {' '.join(extra[:10])}")
        return 1
    print(f"the {len(removed)} removed base cells are the frozen check's exceptions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
