#!/usr/bin/env python3
"""One line per path of a static timing report: slack, start and end."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--count", type=int, default=5)
    arguments = parser.parse_args()

    text = Path(arguments.report).read_text(errors="replace")
    paths = re.findall(r"Startpoint:\s+(\S+).*?Endpoint:\s+(\S+).*?Path Group:\s+(\S+).*?"
                       r"(-?\d+\.\d+)\s+slack \((VIOLATED|MET)\)", text, re.S)
    if not paths:
        print(f"FAIL: {arguments.report}: no path with a slack")
        return 1
    paths.sort(key=lambda path: float(path[3]))
    for start, end, group, slack, _ in paths[:arguments.count]:
        print(f"{float(slack):+8.3f} ns  {group:12s} {start} -> {end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
