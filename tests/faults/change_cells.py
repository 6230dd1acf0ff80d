#!/usr/bin/env python3
"""Removes or duplicates every Nth standard cell of a DEF, in place."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("action", choices=["remove", "duplicate"])
    parser.add_argument("--every", type=int, default=10)
    parser.add_argument("--master", default="sg13g2_*", help="masters that count (pattern)")
    arguments = parser.parse_args()

    path = Path(arguments.def_file)
    text = path.read_text()
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;\n(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        print(f"error: no COMPONENTS in {path}", file=sys.stderr)
        return 1

    statements = [item for item in re.split(r"(?<=;)\n", section.group(1)) if item.strip()]
    kept = []
    matched = 0
    for statement in statements:
        words = statement.split()
        if fnmatch.fnmatchcase(words[2], arguments.master):
            matched += 1
            if matched % arguments.every == 0:
                if arguments.action == "duplicate":
                    kept.append(statement)
                    kept.append(statement.replace(f"- {words[1]} ", f"- {words[1]}_copy ", 1))
                continue
        kept.append(statement)

    changed = abs(len(kept) - len(statements))
    body = f"COMPONENTS {len(kept)} ;\n" + "\n".join(kept) + "\n"
    path.write_text(text[:section.start()] + body + text[section.end(1):])
    print(f"{arguments.action}: {changed} of {matched} cells matching {arguments.master}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
