#!/usr/bin/env python3
"""Rewrite STAMPFILE only when the sha256 of its inputs changed: python3 scripts/stamp.py STAMPFILE INPUT..."""

import hashlib
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def files(path):
    if os.path.isdir(path):
        for root, directories, names in os.walk(path):
            directories.sort()
            for name in sorted(names):
                yield os.path.join(root, name)
    else:
        yield path


def main(arguments):
    if len(arguments) < 2:
        print(__doc__, file=sys.stderr)
        return 2
    stamp, inputs = arguments[0], arguments[1:]
    lines = []
    for item in inputs:
        if not os.path.exists(item):
            print(f"stamp: missing input {item}", file=sys.stderr)
            return 1
        for path in files(item):
            lines.append(f"{digest(path)}  {path}\n")
    text = "".join(lines)

    try:
        with open(stamp) as handle:
            if handle.read() == text:
                return 0
    except OSError:
        pass
    directory = os.path.dirname(stamp)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(stamp + ".tmp", "w") as handle:
        handle.write(text)
    os.replace(stamp + ".tmp", stamp)
    print(f"stamp: {stamp} updated")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
