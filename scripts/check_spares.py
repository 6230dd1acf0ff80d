#!/usr/bin/env python3
"""Holds the spare cell groups of a final DEF to their mix, names, places, tie cells, clock and reach."""

import argparse
import csv
import re
import sys
from pathlib import Path

from check_floorplan import box_of, grow, overlap, read_def as read_nets, read_lef as read_pins, read_settings
from def_layout import LayoutError, read_def as read_rows, read_lef as read_sites

ROOT = Path(__file__).resolve().parent.parent
SPARE_PREFIX = "spare_"
TIE_CELLS = {"tie_low": ("sg13g2_tielo", "L_LO"), "tie_high": ("sg13g2_tiehi", "L_HI")}
CLOCK_PIN = "CLK"
HIGH_PINS = {"RESET_B"}
SCAN_PINS = ("SCD", "SCE")
CLOCK_STAGE = re.compile(r"sg13g2_(buf|inv)_")
FAMILY = {"N": "N", "FN": "N", "S": "S", "FS": "S"}
REPORT_LIMIT = 10


def counted(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def name_pattern(prefix):
    return re.compile(re.escape(prefix) + r"g(\d{2})_(\w+?)_(\d+)")


def spare_groups(names, prefix=SPARE_PREFIX):
    """Spare instances by group number (two digits) and (role, index), and the names that fit no group."""
    pattern = name_pattern(prefix)
    groups = {}
    stray = []
    for name in sorted(names):
        if not name.startswith(prefix):
            continue
        match = pattern.fullmatch(name)
        if match:
            groups.setdefault(match.group(1), {})[(match.group(2), int(match.group(3)))] = name
        else:
            stray.append(name)
    return groups, stray


def group_centre(members, components, masters):
    """Centre of the box around the placed cells of a group, in um."""
    boxes = [box_of(components[name], masters) for name in members if components[name]["location"]]
    if not boxes:
        return None
    return ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
            (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)


def read_mix(path):
    mix = {}
    with open(path, newline="") as handle:
        for line in csv.DictReader(handle):
            role = line["role"].strip()
            if role in mix or role in TIE_CELLS:
                raise LayoutError(f"{path}: role {role} is listed twice or is a tie role")
            mix[role] = (line["cell"].strip(), int(line["count"]))
    if not mix:
        raise LayoutError(f"{path}: no spare cell listed")
    return mix


def read_used(path):
    names = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            names.append(line)
    return names


def worst_reach(segments, centres, pitch):
    """Largest Manhattan distance from a point of the segments to its nearest centre, exact and sampled.
    Between two centres the nearest distance peaks where one's rising slope meets the other's
    falling slope, so those crossings and the segment ends are the only candidates."""
    worst = (0.0, None, None)
    sampled = 0.0
    for name, left, right, y in segments:
        offsets = [(cx, abs(y - cy)) for cx, cy in centres]

        def nearest(x):
            return min(abs(x - cx) + dy for cx, dy in offsets)

        candidates = [left, right]
        candidates += [(xi - di + xj + dj) / 2 for xi, di in offsets for xj, dj in offsets if xi < xj]
        for x in candidates:
            if left <= x <= right:
                distance = nearest(x)
                if distance > worst[0]:
                    worst = (distance, name, x)
        steps = int((right - left) // pitch)
        sampled = max([sampled, nearest(right)] + [nearest(left + k * pitch) for k in range(steps + 1)])
    return worst, sampled


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--cells", default=str(ROOT / "flow" / "spare_cells.csv"), help="mix of one group")
    parser.add_argument("--settings", default=str(ROOT / "flow" / "settings.tcl"), help="for the macro halo")
    parser.add_argument("--used", help="spare instances that a metal-only change has taken into use, one a line")
    parser.add_argument("--prefix", default=SPARE_PREFIX)
    parser.add_argument("--min-groups", type=int, default=16)
    parser.add_argument("--reach", type=float, default=400.0, help="um, Manhattan, from a row site to a group centre")
    parser.add_argument("--pitch", type=float, default=10.0, help="um between sampled sites of a row")
    parser.add_argument("--spread", type=float, default=60.0, help="um, Manhattan, from a cell to its group centre")
    parser.add_argument("--rows", type=int, default=3, help="most rows that one group covers")
    parser.add_argument("--tie-fanout", type=int, default=8)
    parser.add_argument("--leaf-fanout", type=int, default=8)
    parser.add_argument("--clock", default="clk_core")
    arguments = parser.parse_args()
    prefix = arguments.prefix

    try:
        mix = read_mix(arguments.cells)
        listed = read_used(arguments.used) if arguments.used else []
        halo = float(read_settings(Path(arguments.settings))["macro_halo"])
        masters = read_pins(arguments.lef)
        _, sites = read_sites(arguments.lef)
        rows_layout = read_rows(arguments.def_file)
        layout = read_nets(arguments.def_file)
    except Exception as error:
        print(f"FAIL: cannot read the inputs: {type(error).__name__}: {error}")
        return 1

    if not layout["nets"]:
        print(f"FAIL: no NETS read from {arguments.def_file}")
        return 1
    units = rows_layout["units"]
    status = {name: state for name, _, state in rows_layout["instances"]}
    components = layout["components"]
    spares = sorted(name for name in components if name.startswith(prefix))
    if not spares:
        print(f"FAIL: no instance named {prefix}* in {arguments.def_file}")
        return 1
    unknown = sorted({components[name]["master"] for name in spares} - set(masters))
    if unknown:
        print(f"FAIL: no LEF for the spare masters {' '.join(unknown)}")
        return 1

    failures = 0

    def report(problems, passed):
        nonlocal failures
        if not problems:
            print(f"PASS: {passed}")
            return
        failures += 1
        for problem in problems[:REPORT_LIMIT]:
            print(f"FAIL: {problem}")
        if len(problems) > REPORT_LIMIT:
            print(f"FAIL: {len(problems) - REPORT_LIMIT} more like these")

    pin_net = {}
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net

    def direction(name, pin):
        return masters[components[name]["master"]]["pins"].get(pin)

    # names and numbering
    groups, stray = spare_groups(spares, prefix)
    report([f"{name} does not follow {prefix}g<NN>_<role>_<k>" for name in stray],
           f"{len(spares)} spare instances named {prefix}g<NN>_<role>_<k>")
    numbers = sorted(int(number) for number in groups)
    if not numbers:
        print("FAIL: no spare group found")
        return 1
    report([f"spare group {number:02d} is missing" for number in range(numbers[-1]) if number not in numbers],
           f"groups numbered 00 to {numbers[-1]:02d} without a gap")
    report([] if len(groups) >= arguments.min_groups
           else [f"{len(groups)} spare groups, fewer than {arguments.min_groups}"],
           f"{len(groups)} spare groups, at least {arguments.min_groups}")

    # group mix and tie cells
    expected = {(role, k): cell for role, (cell, count) in mix.items() for k in range(count)}
    problems = []
    for number, members in sorted(groups.items()):
        for key, cell in sorted(expected.items()):
            name = members.get(key)
            if name is None:
                problems.append(f"spare group {number} lacks {prefix}g{number}_{key[0]}_{key[1]} ({cell})")
            elif components[name]["master"] != cell:
                problems.append(f"{name} is {components[name]['master']}, not {cell}")
        for key, name in sorted(members.items()):
            role, index = key
            if role in TIE_CELLS:
                cell = TIE_CELLS[role][0]
                if components[name]["master"] != cell:
                    problems.append(f"{name} is {components[name]['master']}, not {cell}")
                if role == "tie_high" and index != 0:
                    problems.append(f"{name}: a group has one tie-high cell, index 0")
                if role == "tie_low" and any(("tie_low", k) not in members for k in range(index)):
                    problems.append(f"spare group {number}: tie-low cells not numbered from 0 up to {name}")
            elif key not in expected:
                problems.append(f"{name} is not in the group mix of {Path(arguments.cells).name}")
        for role in TIE_CELLS:
            if (role, 0) not in members:
                problems.append(f"spare group {number} has no {role.replace('_', '-')} cell")
    report(problems, f"every group holds exactly the cells of {Path(arguments.cells).name} and its tie cells")

    # locked
    report([f"{name} is {status.get(name, 'missing')}, not FIXED" for name in spares if status.get(name) != "FIXED"],
           "every spare cell is FIXED")

    # legal sites
    spare_set = set(spares)
    site_height = None
    rows_at = {}
    segments = []
    for row_name, site, x, y, columns, lines, step_x, step_y in rows_layout["rows"]:
        if site not in sites:
            print(f"FAIL: no LEF for site {site} of row {row_name}")
            return 1
        site_width, site_height = (round(size * units) for size in sites[site])
        for line in range(lines):
            line_y = y + line * step_y
            right = x + (columns - 1) * step_x
            rows_at.setdefault(line_y, []).append((x, right + site_width, step_x or site_width))
            segments.append((row_name, (x + site_width / 2) / units, (right + site_width / 2) / units,
                             (line_y + site_height / 2) / units))
    if not segments:
        print(f"FAIL: no ROW in {arguments.def_file}")
        return 1

    spare_rows = {round(components[name]["location"][1] * units) for name in spares if components[name]["location"]}
    neighbours = {}
    problems = []
    for name, item in components.items():
        if item["location"] is None or round(item["location"][1] * units) not in spare_rows:
            continue
        if item["master"] not in masters:
            problems.append(f"no LEF for master {item['master']} of {name}")
            continue
        if not masters[item["master"]]["block"]:
            neighbours.setdefault(round(item["location"][1] * units), []).append(name)
    for name in spares:
        item = components[name]
        if item["location"] is None:
            problems.append(f"{name} is not placed")
            continue
        x, y = (round(value * units) for value in item["location"])
        width = round(masters[item["master"]]["size"][0] * units)
        if not any(left <= x and x + width <= right and (x - left) % step == 0
                   for left, right, step in rows_at.get(y, [])):
            problems.append(f"{name} at {x / units:.3f} {y / units:.3f} um is on no row site")
        # the orientation of a row is not kept by the DEF reader, so the other cells of the row show it
        families = {FAMILY[components[other]["orient"]] for other in neighbours.get(y, [])
                    if other not in spare_set and components[other]["orient"] in FAMILY}
        if families and FAMILY.get(item["orient"]) not in families:
            problems.append(f"{name} is {item['orient']} on a row of {'/'.join(sorted(families))} cells")
        box = box_of(components[name], masters)
        clashes = [other for other in neighbours.get(y, []) if (other not in spare_set or other > name)
                   and overlap(box, box_of(components[other], masters))]
        if clashes:
            problems.append(f"{name} overlaps {clashes[0]}" + (f" and {len(clashes) - 1} more" if clashes[1:] else ""))
    report(problems, "every spare cell on a row site, in the orientation of its row, overlapping no other cell")

    # notch and macro halos
    die = layout["die"]
    width = max(x for x, _ in die)
    height = max(y for _, y in die)
    inner = [(x, y) for x, y in die if 0 < x < width and 0 < y < height]
    problems = [] if len(inner) == 1 else [f"the outline has {len(inner)} inner corners, not the one of an L"]
    notch = (inner[0][0], inner[0][1], width, height) if len(inner) == 1 else None
    macros = {name: box_of(item, masters) for name, item in components.items()
              if item["location"] and item["master"] in masters and masters[item["master"]]["block"]}
    for name in spares:
        if components[name]["location"] is None:
            continue
        box = box_of(components[name], masters)
        if notch and overlap(box, notch):
            problems.append(f"{name} is in the notch")
        near = [macro for macro, macro_box in macros.items() if overlap(box, grow(macro_box, halo))]
        if near:
            problems.append(f"{name} is within {halo:g} um of {near[0]}")
    report(problems, f"every spare cell out of the notch and {halo:g} um or more from the {len(macros)} macros")

    # compact groups
    centres = {}
    problems = []
    for number, members in sorted(groups.items()):
        placed = [name for name in members.values() if components[name]["location"]]
        centre = group_centre(placed, components, masters)
        if centre is None:
            continue
        centres[number] = centre
        for name in placed:
            box = box_of(components[name], masters)
            distance = abs((box[0] + box[2]) / 2 - centre[0]) + abs((box[1] + box[3]) / 2 - centre[1])
            if distance > arguments.spread:
                problems.append(f"{name} is {distance:.1f} um from the centre of group {number}")
        heights = [round(components[name]["location"][1] * units) for name in placed]
        span = round((max(heights) - min(heights)) / site_height) + 1
        if span > arguments.rows:
            problems.append(f"spare group {number} spans {span} rows, more than {arguments.rows}")
    report(problems, f"every spare cell within {arguments.spread:g} um (Manhattan) of its group centre, "
                     f"every group on at most {arguments.rows} adjacent rows")

    # spare pins
    # A tie net is known by its tie cell and the group's prefix, not by its full name, because a netlist
    # cannot hold a net and an instance of one name, so the flow names the two apart.
    def tied(number, members, net, role):
        return net is not None and net.startswith(f"{prefix}g{number}_") and any(
            pin_net.get((tie, TIE_CELLS[role][1])) == net for (tie_role, _), tie in members.items() if tie_role == role)

    untied = {}
    driving = {}
    tie_loads = {}
    for number, members in sorted(groups.items()):
        inputs = {name for (role, _), name in members.items() if role not in TIE_CELLS}
        for (role, _), name in sorted(members.items()):
            if role in TIE_CELLS:
                output = TIE_CELLS[role][1]
                net = pin_net.get((name, output))
                loads = [(instance, pin) for instance, pin in layout["nets"].get(net, [])
                         if (instance, pin) != (name, output)]
                outside = [f"{instance} {pin}" for instance, pin in loads
                           if instance not in inputs or direction(instance, pin) != "INPUT"]
                tie_loads[name] = (role, net, loads, outside)
                continue
            for pin, kind in sorted(masters[components[name]["master"]]["pins"].items()):
                net = pin_net.get((name, pin))
                if kind == "OUTPUT" and net is not None and len(layout["nets"][net]) > 1:
                    driving.setdefault(name, []).append((pin, f"{name} {pin} drives {net}"))
                if kind != "INPUT" or pin == CLOCK_PIN:
                    continue
                tie_role = "tie_high" if pin in HIGH_PINS else "tie_low"
                if not tied(number, members, net, tie_role):
                    untied.setdefault(name, []).append(
                        (pin, f"{name} {pin} is open" if net is None
                         else f"{name} {pin} is on {net}, not on a {tie_role} net of group {number}"))

    # spares in use
    # A listed spare that is still idle means a stale list, and it would escape the checks below.
    grouped = {name: number for number, members in groups.items() for name in members.values()}
    used = set(listed) & set(grouped)
    if arguments.used:
        problems = [f"{name} is listed {listed.count(name)} times in {arguments.used}"
                    for name in sorted(set(listed)) if listed.count(name) > 1]
        for name in sorted(set(listed) - used):
            problems.append(f"{name} in {arguments.used} is not a spare instance of the layout")
        for name in sorted(used):
            if name in tie_loads and not tie_loads[name][3]:
                problems.append(f"{name} is listed as used, but drives only spare inputs of group {grouped[name]}")
            elif name not in tie_loads and name not in untied and name not in driving:
                problems.append(f"{name} is listed as used, but its inputs are tied and its outputs open")
        report(problems, f"{counted(len(used), 'spare instance')} listed as used in {arguments.used}"
                         + (", each wired into other logic" if used else ""))
    used_cells = used - set(tie_loads)
    exempt = f", {counted(len(used_cells), 'used spare')} exempt" if used_cells else ""

    # inputs on tie cells of the group
    report([problem for name, pins in sorted(untied.items()) if name not in used for _, problem in pins],
           f"every spare input on a tie net of its own group, {'/'.join(sorted(HIGH_PINS))} high, "
           f"the rest low{exempt}")

    # tie cell loads
    # A tie cell whose loads a change has moved away stays in place, so it may drive nothing.
    in_use = {grouped[name] for name in used}
    problems = []
    for name, (role, net, loads, outside) in sorted(tie_loads.items()):
        number = grouped[name]
        output = TIE_CELLS[role][1]
        if net is None or not net.startswith(f"{prefix}g{number}_"):
            problems.append(f"{name} {output} is on {net or 'no net'}, not on a net named {prefix}g{number}_*")
            continue
        if outside and name not in used:
            problems.append(f"{name} drives {outside[0]}, which is no spare input of group {number}")
        if not loads and number not in in_use:
            problems.append(f"{name} drives nothing")
        elif len(loads) > arguments.tie_fanout:
            problems.append(f"{name} drives {len(loads)} inputs, more than {arguments.tie_fanout}")
    passed = f"every tie net drives 1 to {arguments.tie_fanout} spare inputs of its own group"
    if in_use:
        passed += f", 0 to {arguments.tie_fanout} in groups with used spares ({' '.join(sorted(in_use))})"
    if used - used_cells:
        passed += (f", {counted(len(used - used_cells), 'used tie cell')} "
                   f"up to {arguments.tie_fanout} inputs of any cell")
    report(problems, passed)

    # open outputs
    report([problem for name, pins in sorted(driving.items()) if name not in used for _, problem in pins],
           f"every spare output is open{exempt}")

    # scan chains
    flops = [name for members in groups.values() for (role, _), name in members.items()
             if role not in TIE_CELLS and all(pin in masters[components[name]["master"]]["pins"] for pin in SCAN_PINS)]
    unused_flops = [name for name in flops if name not in used]
    problems = [f"{name} {pin} is on {pin_net.get((name, pin)) or 'no net'}, not tied low"
                for name in unused_flops for pin, _ in untied.get(name, []) if pin in SCAN_PINS]
    problems += [problem for name in unused_flops for _, problem in driving.get(name, [])]
    report(problems, f"no spare flop on a scan chain: {len(unused_flops)} flops with "
                     f"{' and '.join(SCAN_PINS)} tied low and outputs open"
                     + (f", {counted(len(flops) - len(unused_flops), 'used flop')} exempt"
                        if len(unused_flops) < len(flops) else ""))

    # flop clocks
    def source_of(net):
        seen = set()
        while net and net not in seen:
            seen.add(net)
            drivers = [(instance, pin) for instance, pin in layout["nets"].get(net, [])
                       if instance == "PIN" or (instance in components and components[instance]["master"] in masters
                                                and direction(instance, pin) == "OUTPUT")]
            if len(drivers) != 1:
                return f"{len(drivers)} drivers on {net}"
            instance, pin = drivers[0]
            if instance == "PIN":
                return pin
            if not CLOCK_STAGE.match(components[instance]["master"]):
                return f"{components[instance]['master']} {instance}"
            net = pin_net.get((instance, "A"))
        return "a loop" if net else "an open buffer input"

    def driver_of(net):
        return next((instance for instance, pin in layout["nets"][net] if instance != "PIN"
                     and components.get(instance, {}).get("master") in masters
                     and direction(instance, pin) == "OUTPUT"), None)

    # A used flop may take another clock, so only the idle ones are held to the tree.
    clocked = [name for members in groups.values() for (role, _), name in members.items()
               if role not in TIE_CELLS and CLOCK_PIN in masters[components[name]["master"]]["pins"]]
    used_clocked = [name for name in clocked if name in used]
    clocked = [name for name in clocked if name not in used]
    problems = []
    for name in clocked:
        net = pin_net.get((name, CLOCK_PIN))
        if net is None:
            problems.append(f"{name} {CLOCK_PIN} is open")
            continue
        source = source_of(net)
        driver = driver_of(net)
        sinks = [(instance, pin) for instance, pin in layout["nets"][net] if instance != driver]
        stages = [instance for instance, _ in sinks
                  if instance in components and CLOCK_STAGE.match(components[instance]["master"])]
        if source != arguments.clock:
            problems.append(f"{name} {CLOCK_PIN} is on {net}, which comes from {source}, not from {arguments.clock}")
        elif driver is None or not CLOCK_STAGE.match(components[driver]["master"]):
            problems.append(f"{name} {CLOCK_PIN} is on {net}, which no buffer of the tree drives")
        elif stages:
            problems.append(f"{name} {CLOCK_PIN} is on {net}, which feeds the tree stage {stages[0]}, not a leaf")
        elif len(sinks) > arguments.leaf_fanout:
            problems.append(f"{name} {CLOCK_PIN} is on {net} with {len(sinks)} sinks, "
                            f"more than {arguments.leaf_fanout}")
    report(problems, f"every spare flop ({len(clocked)}) clocked from a leaf of the {arguments.clock} tree "
                     f"with at most {arguments.leaf_fanout} sinks"
                     + (f", {counted(len(used_clocked), 'used flop')} exempt" if used_clocked else ""))

    # reach
    if not centres:
        print("FAIL: no placed spare group")
        return 1
    (worst, row, x), sampled = worst_reach(segments, list(centres.values()), arguments.pitch)
    worst = max(worst, sampled)
    where = f"row {row} at x {x:.1f} um" if row else "no row"
    report([] if worst <= arguments.reach else
           [f"{where} is {worst:.1f} um from the nearest group centre, more than {arguments.reach:g} um"],
           f"every row site within {arguments.reach:g} um (Manhattan) of a group centre, worst {worst:.1f} um "
           f"({where}), {sampled:.1f} um on sites sampled every {arguments.pitch:g} um")

    area = sum(masters[components[name]["master"]]["size"][0] * masters[components[name]["master"]]["size"][1]
               for name in spares)
    print(f"FIGURE spare_groups {len(groups)}")
    print(f"FIGURE spare_cells {len(spares)}")
    print(f"FIGURE spare_used {len(used)}")
    print(f"FIGURE spare_area_um2 {area:.1f}")
    print(f"FIGURE spare_reach_um {worst:.1f}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
