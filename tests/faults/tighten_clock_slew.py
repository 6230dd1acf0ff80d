#!/usr/bin/env python3
"""Appends a clock-path transition limit far below any built tree to each SDC, in place."""

import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", nargs="+")
    parser.add_argument("--limit", type=float, default=0.02, help="limit in ns")
    arguments = parser.parse_args()

    for name in arguments.sdc:
        path = Path(name)
        text = path.read_text()
        if not text.endswith("\n"):
            text += "\n"
        path.write_text(text + f"set_max_transition -clock_path {arguments.limit:g} [all_clocks]\n")
        print(f"{path}: clock-path transition limit {arguments.limit:g} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
