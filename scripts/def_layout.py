"""DEF and LEF reading shared by the area checks."""

import re
from pathlib import Path


class LayoutError(Exception):
    pass


def read_text(path):
    try:
        text = Path(path).read_text(errors="replace")
    except OSError as error:
        raise LayoutError(f"{path}: {error.strerror or error}")
    if not text.strip():
        raise LayoutError(f"{path}: empty file")
    return text


def read_lef(paths):
    """Masters as {name: (width, height, class)} and sites as {name: (width, height)}, in um."""
    masters = {}
    sites = {}
    for path in paths:
        kind = None
        name = None
        for line in read_text(path).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2 and name is None:
                kind, name = words[0], words[1]
                if kind == "MACRO":
                    masters[name] = [0.0, 0.0, ""]
            elif name is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif words[0] == "CLASS" and kind == "MACRO" and not masters[name][2]:
                masters[name][2] = " ".join(words[1:3])
            elif words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if kind == "MACRO":
                    masters[name][0:2] = size
                else:
                    sites[name] = size
    if not masters:
        raise LayoutError("no MACRO found in the LEF files")
    return {name: tuple(value) for name, value in masters.items()}, sites


def read_def(path):
    """Units, die polygon and rows in database units, and the components of a DEF."""
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    components = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not units or not die or not components:
        raise LayoutError(f"{path}: UNITS, DIEAREA or COMPONENTS missing")
    scale = float(units.group(1))

    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    if len(points) < 4:
        raise LayoutError(f"{path}: cannot read DIEAREA")

    rows = []
    for match in re.finditer(r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+(.*?);", text, re.M):
        name, site, x, y, rest = match.groups()
        steps = re.search(r"DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?", rest)
        if not steps:
            raise LayoutError(f"{path}: cannot read row {name}")
        rows.append((name, site, int(x), int(y), int(steps.group(1)), int(steps.group(2)),
                     int(steps.group(3) or 0), int(steps.group(4) or 0)))

    instances = []
    for statement in components.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise LayoutError(f"{path}: cannot read component '{statement.strip()[:60]}'")
        status = re.search(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)", statement)
        instances.append((words[1], words[2], status.group(1) if status else "UNPLACED"))
    if len(instances) != int(components.group(1)):
        raise LayoutError(f"{path}: COMPONENTS says {components.group(1)}, found {len(instances)}")
    return {"units": scale, "die": points, "rows": rows, "instances": instances}


def standard_cell(lef_class):
    """Core cells that count as logic: fill and decap (CORE SPACER) do not."""
    return lef_class.startswith("CORE") and lef_class != "CORE SPACER"


def macro(lef_class):
    return lef_class.startswith("BLOCK")
