#!/usr/bin/env python3
"""Renames every buffer and inverter of a DEF as hold repair names its cells, in place."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--master", default=r"sg13g2_(buf|inv)_\d+", help="masters to rename (regular expression)")
    arguments = parser.parse_args()
    master = re.compile(arguments.master)

    path = Path(arguments.def_file)
    text = path.read_text()
    section = re.search(r"^COMPONENTS\s+\d+\s*;\n(.*?)^END\s+COMPONENTS\b", text, re.M | re.S)
    if not section:
        print(f"error: no COMPONENTS in {path}", file=sys.stderr)
        return 1

    count = 0

    def rename(match):
        nonlocal count
        if not master.fullmatch(match.group(2)):
            return match.group(0)
        count += 1
        return f"- hold{count} {match.group(2)}"

    body = re.sub(r"- (\S+) (\S+)", rename, section.group(1))
    path.write_text(text[:section.start(1)] + body + text[section.end(1):])
    print(f"{count} instances renamed hold1 to hold{count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
