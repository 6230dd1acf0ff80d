#!/usr/bin/env python3
"""Gives the first instance of one master in a DEF another master, in place."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("master")
    parser.add_argument("replacement")
    arguments = parser.parse_args()

    path = Path(arguments.def_file)
    text = path.read_text()
    section = re.search(r"^COMPONENTS\s+\d+\s*;\n(.*?)^END\s+COMPONENTS\b", text, re.M | re.S)
    found = section and re.search(rf"^(\s*- (\S+) ){re.escape(arguments.master)}(?=\s)", section.group(1), re.M)
    if not found:
        print(f"error: no instance of {arguments.master} in {path}", file=sys.stderr)
        return 1

    start = section.start(1) + found.start()
    end = section.start(1) + found.end()
    path.write_text(text[:start] + found.group(1) + arguments.replacement + text[end:])
    print(f"{found.group(2)}: {arguments.master} made {arguments.replacement}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
