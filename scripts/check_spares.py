#!/usr/bin/env python3
"""Holds the spare cells of a final DEF to the committed spare table of the layout, their mix, places, ties, clock
and reach, and to the list of spares in use."""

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
TABLE_COLUMNS = ("instance", "cell", "group", "x_um", "y_um", "orientation")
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


def read_table(path):
    """Spare instances of the committed table as {name: (cell, group, x, y, orientation)}, x and y in um."""
    lines = [line for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")]
    reader = csv.DictReader(lines)
    if tuple(reader.fieldnames or ()) != TABLE_COLUMNS:
        raise LayoutError(f"{path}: columns {','.join(reader.fieldnames or [])}, not {','.join(TABLE_COLUMNS)}")
    table = {}
    for number, line in enumerate(reader, 1):
        if None in line or any(value is None or not value.strip() for value in line.values()):
            raise LayoutError(f"{path}: row {number} of the table does not have {len(TABLE_COLUMNS)} fields")
        name = line["instance"].strip()
        if name in table:
            raise LayoutError(f"{path}: {name} is listed twice")
        table[name] = (line["cell"].strip(), line["group"].strip(), float(line["x_um"]), float(line["y_um"]),
                       line["orientation"].strip())
    if not table:
        raise LayoutError(f"{path}: no spare instance listed")
    return table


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
    parser.add_argument("--table", required=True, help="committed spare table of the routed layout")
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
    table_name = Path(arguments.table).name
    used_name = arguments.used or "the list of used spares, which is not given"

    try:
        mix = read_mix(arguments.cells)
        table = read_table(arguments.table)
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

    # names
    groups, stray = spare_groups(spares, prefix)
    report([f"{name} does not follow {prefix}g<NN>_<role>_<k>" for name in stray],
           f"{len(spares)} spare instances named {prefix}g<NN>_<role>_<k>")
    if not groups:
        print("FAIL: no spare group found")
        return 1

    # against the committed table
    # A group whose every cell is gone is named once, so that the loss of a whole group reads as such.
    table_groups = {}
    for name, (_, number, _, _, _) in table.items():
        table_groups.setdefault(number, []).append(name)
    present = set(spares)
    problems = []
    for number, names in sorted(table_groups.items()):
        lost = [name for name in names if name not in present]
        if len(lost) == len(names):
            problems.append(f"spare group {number} is missing: none of its {len(names)} cells in {table_name} "
                            f"is in the layout")
        else:
            problems += [f"{name} ({table[name][0]}) of group {number} in {table_name} is missing" for name in lost]
    problems += [f"{name} is not in {table_name}" for name in spares if name not in table]
    for name in spares:
        if name not in table:
            continue
        cell, number, x, y, orient = table[name]
        item = components[name]
        match = name_pattern(prefix).fullmatch(name)
        if match and match.group(1) != number:
            problems.append(f"{table_name} puts {name} in group {number}")
        if item["master"] != cell:
            problems.append(f"{name} is {item['master']}, {table_name} has {cell}")
        if item["location"] is None:
            problems.append(f"{name} is not placed, {table_name} has it at {x:.3f} {y:.3f} um")
        elif (round(item["location"][0] * units), round(item["location"][1] * units)) != \
                (round(x * units), round(y * units)):
            problems.append(f"{name} is at {item['location'][0]:.3f} {item['location'][1]:.3f} um, "
                            f"{table_name} has {x:.3f} {y:.3f} um")
        elif item["orient"] != orient:
            problems.append(f"{name} is {item['orient']}, {table_name} has {orient}")
    report(problems, f"{len(spares)} spare cells in {len(groups)} groups as in {table_name}: "
                     f"cell, group, place and orientation")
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

    # clock tree
    def is_stage(instance):
        item = components.get(instance)
        return item is not None and not instance.startswith(prefix) and CLOCK_STAGE.match(item["master"]) is not None

    def is_flop(instance, pin):
        item = components.get(instance)
        return (pin == CLOCK_PIN and item is not None and item["master"] in masters
                and "Q" in masters[item["master"]]["pins"])

    def driver_of(net):
        drivers = [(instance, pin) for instance, pin in layout["nets"].get(net, [])
                   if instance == "PIN" or (components.get(instance, {}).get("master") in masters
                                            and direction(instance, pin) == "OUTPUT")]
        return drivers[0] if len(drivers) == 1 else None

    def source_of(net):
        seen = set()
        while net and net not in seen:
            seen.add(net)
            drivers = [(instance, pin) for instance, pin in layout["nets"].get(net, [])
                       if instance == "PIN" or (components.get(instance, {}).get("master") in masters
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

    def off_leaf(net):
        """Why a clock pin on this net is not on a leaf of the tree, or None."""
        if net is None:
            return f"{CLOCK_PIN} is open"
        driver = driver_of(net)
        if driver is None or driver[0] == "PIN" or not is_stage(driver[0]):
            return f"{CLOCK_PIN} is on {net}, which no buffer of the clock tree drives"
        source = source_of(net)
        if source != arguments.clock:
            return f"{CLOCK_PIN} is on {net}, which comes from {source}, not from {arguments.clock}"
        sinks = [(instance, pin) for instance, pin in layout["nets"][net] if (instance, pin) != driver]
        others = [f"{instance} {pin}" for instance, pin in sinks if not is_flop(instance, pin)]
        if others:
            return f"{CLOCK_PIN} is on {net}, which feeds {others[0]}, so it is no leaf"
        return None

    # tie nets
    # A tie net is known by the tie cell that drives it, and its name must carry the group's prefix too,
    # because a netlist cannot hold a net and an instance of one name, so the flow names the two apart.
    grouped = {name: number for number, members in groups.items() for name in members.values()}
    ties = {name: role for members in groups.values() for (role, _), name in members.items() if role in TIE_CELLS}
    tie_of_net = {}
    for name, role in ties.items():
        net = pin_net.get((name, TIE_CELLS[role][1]))
        if net is not None:
            tie_of_net[net] = name

    # idle spares
    # A spare is idle only if every input hangs on a tie net of its own group, its clock on a leaf of the
    # tree and every output drives nothing. Anything else is a connection of a change.
    connected = {}
    polarity = []
    leaf_sinks = {}
    for name in spares:
        if name in ties or name not in grouped:
            continue
        number = grouped[name]
        reasons = []
        for pin, kind in sorted(masters[components[name]["master"]]["pins"].items()):
            net = pin_net.get((name, pin))
            if kind == "OUTPUT":
                if net is not None and len(layout["nets"][net]) > 1:
                    reasons.append(f"{pin} drives {net}")
                continue
            if kind != "INPUT":
                continue
            if pin == CLOCK_PIN:
                reason = off_leaf(net)
                if reason:
                    reasons.append(reason)
                else:
                    leaf_sinks[name] = (net, len(layout["nets"][net]) - 1)
                continue
            tie = tie_of_net.get(net)
            if net is None:
                reasons.append(f"{pin} is open")
            elif tie is None or grouped[tie] != number:
                reasons.append(f"{pin} is on {net}, not on a tie net of group {number}")
            elif (ties[tie] == "tie_high") != (pin in HIGH_PINS):
                polarity.append(f"{name} {pin} is on the {ties[tie].replace('_', '-')} net {net}")
        if reasons:
            connected[name] = reasons
    idle = {name for name in grouped if name not in ties and name not in connected}
    leaf_sinks = {name: leaf for name, leaf in leaf_sinks.items() if name in idle}

    def idle_input(instance, pin):
        return instance in idle and direction(instance, pin) == "INPUT" and pin != CLOCK_PIN

    # tie cells
    # A tie cell that feeds a spare beyond its group's idle inputs is in use, but that spare is connected
    # too and must be listed itself. Only a tie cell that feeds other logic needs a listing of its own.
    used = set(listed) & set(grouped)
    tie_loads = {}
    for name, role in sorted(ties.items()):
        output = TIE_CELLS[role][1]
        net = pin_net.get((name, output))
        loads = [(instance, pin) for instance, pin in layout["nets"].get(net, []) if (instance, pin) != (name, output)]
        beyond = [(instance, pin) for instance, pin in loads
                  if not (idle_input(instance, pin) and grouped.get(instance) == grouped[name])]
        tie_loads[name] = (role, net, loads, beyond)
        outside = [(instance, pin) for instance, pin in beyond if instance not in grouped]
        if outside:
            connected[name] = [f"{output} drives {instance} {pin}, which is no spare" for instance, pin in outside]

    # spares in use and the list
    problems = [f"{name} is listed {listed.count(name)} times in {used_name}"
                for name in sorted(set(listed)) if listed.count(name) > 1]
    problems += [f"{name} in {used_name} is not a spare instance of the layout" for name in sorted(set(listed) - used)]
    for name in sorted(used):
        if name in ties:
            if not tie_loads[name][3]:
                problems.append(f"{name} is listed as used, but drives only idle spare inputs of group {grouped[name]}")
        elif name in idle:
            clock = "clock on a leaf of the tree, " if name in leaf_sinks else ""
            problems.append(f"{name} is listed as used, but it is idle: inputs on its group's tie nets, "
                            f"{clock}outputs open")
    report(problems, f"{counted(len(used), 'spare instance')} listed as used in {used_name}"
                     + (", each connected beyond its idle state" if used else ""))

    problems = []
    for name, reasons in sorted(connected.items()):
        if name in used:
            continue
        more = f", and {len(reasons) - 1} more" if len(reasons) > 1 else ""
        problems.append(f"{name} is connected but not listed in {used_name}: {reasons[0]}{more}")
    idle_flops = [name for name in idle if all(pin in masters[components[name]["master"]]["pins"] for pin in SCAN_PINS)]
    report(problems, f"every spare idle or listed: {len(idle)} idle with inputs on tie nets of their own group, "
                     f"clocks on leaves of the {arguments.clock} tree and outputs open, so {len(idle_flops)} "
                     f"idle flops on no scan chain; {counted(len(used), 'listed spare')} in use")

    # idle spares as placed
    polarity = [problem for problem in polarity if problem.split()[0] in idle]
    report(polarity, f"every idle spare with {'/'.join(sorted(HIGH_PINS))} on tie-high and the other inputs "
                     f"on tie-low")
    problems = [f"{name} {CLOCK_PIN} is on {net} with {sinks} sinks, more than {arguments.leaf_fanout}"
                for name, (net, sinks) in sorted(leaf_sinks.items()) if sinks > arguments.leaf_fanout]
    alone = sorted(name for name, (_, sinks) in leaf_sinks.items() if sinks == 1)
    report(problems, f"every idle spare flop ({len(leaf_sinks)}) on a leaf of the {arguments.clock} tree with at most "
                     f"{arguments.leaf_fanout} sinks" + (f", {len(alone)} alone on its leaf ({' '.join(alone)})"
                                                          if alone else ""))

    # tie cell loads
    # A tie cell whose loads a change has moved away stays in place, so it may drive nothing.
    in_use = {grouped[name] for name in used}
    problems = []
    for name, (role, net, loads, beyond) in sorted(tie_loads.items()):
        number = grouped[name]
        output = TIE_CELLS[role][1]
        if net is None or not net.startswith(f"{prefix}g{number}_"):
            problems.append(f"{name} {output} is on {net or 'no net'}, not on a net named {prefix}g{number}_*")
            continue
        others = [f"{instance} {pin}" for instance, pin in loads
                  if instance == "PIN" or instance not in components or direction(instance, pin) != "INPUT"]
        if others:
            problems.append(f"{name} drives {others[0]}, which is no cell input")
        if not loads and number not in in_use:
            problems.append(f"{name} drives nothing")
        elif len(loads) > arguments.tie_fanout:
            problems.append(f"{name} drives {len(loads)} inputs, more than {arguments.tie_fanout}")
    passed = f"every tie net drives 1 to {arguments.tie_fanout} idle inputs of its own group"
    if in_use:
        passed += (f", 0 to {arguments.tie_fanout} inputs of its group or of listed spares in groups with "
                   f"used spares ({' '.join(sorted(in_use))})")
    if used & set(ties):
        passed += (f", {counted(len(used & set(ties)), 'listed tie cell')} up to {arguments.tie_fanout} "
                   f"inputs of any cell")
    report(problems, passed)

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
    print(f"FIGURE spare_connected_unlisted {len(set(connected) - used)}")
    print(f"FIGURE spare_area_um2 {area:.1f}")
    print(f"FIGURE spare_reach_um {worst:.1f}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
