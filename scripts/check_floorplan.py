#!/usr/bin/env python3
"""Holds a placed DEF of a level to its floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"

SLOTS = [
    ("*sbuf_bank0*", "N"),
    ("*sbuf_bank1*", "FS"),
    ("*sbuf_bank2*", "N"),
    ("*sbuf_bank3*", "FS"),
    ("*user_state*", "FS"),
    ("*path_table*", "FS"),
    ("*psum*", "N"),
]
NOTCH_PORTS = ["s_axis_samp_*", "clk_core"]
BOTTOM_PORTS = ["m_axis_rec_*"]
LEFT_PORTS = ["apb_*", "pclk", "presetn", "frame_strobe", "rst_core_n", "scan_*", "test_mode"]
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_LAYERS = SIGNAL_LAYERS | {"TopMetal1"}
PASS_THROUGH = {"A": ("X", "Y")}
SPARE_PREFIX = "spare_"
TIE_CELLS = {"sg13g2_tielo", "sg13g2_tiehi"}


def read_settings(path):
    settings = {}
    text = path.read_text()
    for match in re.finditer(r"^set (\w+) (\{[^}]*\}|\S+)", text, re.M):
        name, value = match.groups()
        if value.startswith("{"):
            settings[name] = value[1:-1].split()
            continue
        try:
            settings[name] = float(value)
        except ValueError:
            settings[name] = value
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "pins": {}, "block": False}
            elif name is None:
                continue
            elif words[0] == "CLASS" and words[1] == "BLOCK" and pin is None:
                masters[name]["block"] = True
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
    if not match:
        return []
    return [item.strip() for item in match.group(1).split(";") if item.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [(float(x) / units, float(y) / units)
           for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text).group(1))]
    rows = [(float(x) / units, float(y) / units)
            for x, y in re.findall(r"^ROW \S+ \S+ (\d+) (\d+)", text, re.M)]

    components = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
        components[words[1]] = {
            "master": words[2],
            "added": "+ SOURCE TIMING" in item,
            "location": (float(place.group(1)) / units, float(place.group(2)) / units) if place else None,
            "orient": place.group(3) if place else None,
        }

    pins = {}
    for item in statements(text, "PINS"):
        words = item.split()
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", item)
        use = re.search(r"\+ USE (\w+)", item)
        entry = {"use": use.group(1) if use else "SIGNAL", "layer": None, "box": None}
        if layer and place:
            x, y = float(place.group(1)), float(place.group(2))
            entry["layer"] = layer.group(1)
            entry["box"] = ((x + float(layer.group(2))) / units, (y + float(layer.group(3))) / units,
                            (x + float(layer.group(4))) / units, (y + float(layer.group(5))) / units)
        entry["layers"] = set(re.findall(r"\+ LAYER (\S+)", item))
        pins[words[1]] = entry

    nets = {}
    wires = []
    for item in statements(text, "NETS"):
        words = item.split()
        head = item.split("+")[0]
        nets[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        wires.extend(routed_points(item, units))
    special = []
    for item in statements(text, "SPECIALNETS"):
        special.extend(routed_points(item, units))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "wires": wires, "special": special}


def routed_points(item, units):
    points = []
    for segment in re.split(r"\+ ROUTED|\bNEW\b", item)[1:]:
        words = segment.split()
        if not words:
            continue
        layer = words[0]
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", segment):
            if x != "*" and y != "*":
                points.append((layer, float(x) / units, float(y) / units))
        points.append((layer, None, None))
    return points


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    x, y = component["location"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(first, second, tolerance=0.001):
    return (first[0] < second[2] - tolerance and second[0] < first[2] - tolerance
            and first[1] < second[3] - tolerance and second[1] < first[3] - tolerance)


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, condition, label, detail=""):
        if condition:
            self.passed += 1
            print(f"ok    {label}")
        else:
            self.failed += 1
            print(f"FAIL  {label}{': ' + detail if detail else ''}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", default=str(ROOT / "flow" / "settings.tcl"))
    parser.add_argument("--level", default="fdpch", help="level whose outline settings follow the common ones")
    parser.add_argument("--tolerance", type=float, default=0.01,
                        help="allowed distance of the sized utilization from the target")
    parser.add_argument("--spare-prefix", default=SPARE_PREFIX,
                        help="start of the names of spare flops, which stay off the chains while idle")
    args = parser.parse_args()

    settings = read_settings(Path(args.settings))
    settings.update(read_settings(Path(args.settings).parent / "levels" / f"{args.level}.tcl"))
    lefs = [KIT / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef"]
    lefs += [KIT / "sg13g2_sram" / "lef" / f"{master}.lef" for master in settings["macro_masters"]]
    masters = read_lef(lefs)
    layout = read_def(args.def_file)
    result = Checker()
    components = layout["components"]
    halo = settings["macro_halo"]

    # outline
    die = layout["die"]
    width = max(x for x, _ in die)
    height = max(y for _, y in die)
    inner = [(x, y) for x, y in die if 0 < x < width and 0 < y < height]
    result.check(len(die) == 6 and len(inner) == 1, "outline is an L", f"{len(die)} vertices")
    if not (len(die) == 6 and len(inner) == 1):
        print(f"floorplan check: {result.passed} passed, {result.failed} failed")
        return 1
    notch_x, notch_y = inner[0]
    notch = (notch_x, notch_y, width, height)
    ratio = width / height
    result.check(abs(ratio - settings["aspect_ratio"]) < 0.01, "width to height",
                 f"{ratio:.3f} against {settings['aspect_ratio']}")
    result.check(abs((width - notch_x) / width - settings["notch_width_share"]) < 0.01
                 and abs((height - notch_y) / height - settings["notch_height_share"]) < 0.01,
                 "notch shares of width and height",
                 f"{(width - notch_x) / width:.3f} and {(height - notch_y) / height:.3f}")
    result.check(height >= settings["min_height"], "height above the floor",
                 f"{height:.1f} um against {settings['min_height']:.0f}")
    fixed = [float(value) for value in settings["die_size"] + settings["die_notch_corner"]]
    result.check(all(abs(a - b) < 0.001 for a, b in zip((width, height, notch_x, notch_y), fixed)),
                 "outline at the fixed figures of the floorplan settings",
                 f"die {width:.2f} x {height:.2f}, notch corner {notch_x:.2f} {notch_y:.2f}")

    # utilization on the L
    margin_x = settings["core_margin_x"]
    margin_y = settings["core_margin_y"]
    core_area = (width - 2 * margin_x) * (height - 2 * margin_y) - (width - notch_x) * (height - notch_y)
    macros = {name: item for name, item in components.items() if masters[item["master"]]["block"]}
    cells = {name: item for name, item in components.items() if name not in macros}

    def area(items):
        return sum(masters[item["master"]]["size"][0] * masters[item["master"]]["size"][1] for item in items
                   if not re.match(r"sg13g2_(fill|decap)", item["master"]))

    macro_area = area(macros.values())
    cell_area = area(cells.values())
    netlist_area = area(item for item in cells.values() if not item["added"])
    utilization = (cell_area + macro_area) / core_area
    sized = (netlist_area * settings["growth_after_scan"] + macro_area) / core_area
    print(f"note  core {core_area:.0f} um2, macros {macro_area:.0f} um2, cells {cell_area:.0f} um2, "
          f"of which the flow added {100 * (cell_area / netlist_area - 1):.1f}%")
    print(f"note  utilization {100 * utilization:.1f}% now, {100 * sized:.1f}% once the netlist's cells "
          f"grow by {settings['growth_after_scan']:.2f}")
    result.check(abs(sized - settings["target_utilization"]) <= args.tolerance,
                 "floorplan sized for the target utilization",
                 f"{100 * sized:.1f}% against {100 * settings['target_utilization']:.0f}%")
    result.check(utilization <= settings["target_utilization"], "room left for clock tree and repair",
                 f"{100 * utilization:.1f}% placed")

    # macro slots and orientations
    core_left, core_bottom = margin_x, margin_y
    core_right, core_top = width - margin_x, height - margin_y
    core_notch_x, core_notch_y = notch_x - margin_x, notch_y - margin_y
    size = {}
    found = {}
    for pattern, _ in SLOTS:
        names = [name for name in macros if fnmatch.fnmatchcase(name, pattern)]
        result.check(len(names) == 1, f"one macro matches {pattern}", f"{names}")
        if len(names) == 1:
            found[pattern] = names[0]
            size[pattern] = masters[macros[names[0]]["master"]]["size"]
    result.check(len(macros) == len(SLOTS), "seven macros", f"{len(macros)}")
    if len(found) == len(SLOTS):
        bank_left = core_notch_x - settings["bank_setback"] - size["*sbuf_bank0*"][0]
        expected = {
            "*sbuf_bank0*": (bank_left, core_top - size["*sbuf_bank0*"][1]),
            "*sbuf_bank2*": (core_right - size["*sbuf_bank2*"][0], core_notch_y - size["*sbuf_bank2*"][1]),
            "*user_state*": (core_right - size["*user_state*"][0], core_bottom),
            "*path_table*": (core_left, core_bottom),
        }
        expected["*sbuf_bank1*"] = (bank_left, expected["*sbuf_bank0*"][1] - settings["read_channel"]
                                    - size["*sbuf_bank1*"][1])
        expected["*sbuf_bank3*"] = (core_right - size["*sbuf_bank3*"][0], expected["*sbuf_bank2*"][1]
                                    - settings["read_channel"] - size["*sbuf_bank3*"][1])
        expected["*psum*"] = (core_left, core_bottom + size["*path_table*"][1] + settings["table_channel"])
        slots = dict(SLOTS)
        slots["*psum*"] = {"R0": "N", "MX": "FS"}[settings.get("psum_orientation", "R0")]
        for pattern, orient in slots.items():
            item = macros[found[pattern]]
            location = item["location"]
            result.check(item["orient"] == orient, f"{found[pattern]} orientation",
                         f"{item['orient']} against {orient}")
            result.check(abs(location[0] - expected[pattern][0]) < 0.01
                         and abs(location[1] - expected[pattern][1]) < 0.01,
                         f"{found[pattern]} slot",
                         f"at {location[0]:.2f} {location[1]:.2f}, planned "
                         f"{expected[pattern][0]:.2f} {expected[pattern][1]:.2f}")

    # keep-outs
    macro_boxes = {name: box_of(item, masters) for name, item in macros.items()}
    intruders = [name for name, item in cells.items() if item["location"]
                 and any(overlap(box_of(item, masters), grow(box, halo)) for box in macro_boxes.values())]
    result.check(not intruders, f"no cell within {halo:.0f} um of a macro",
                 f"{len(intruders)} cells, first {intruders[:3]}")
    names = sorted(macro_boxes)
    crowded = [(first, second) for i, first in enumerate(names) for second in names[i + 1:]
               if overlap(grow(macro_boxes[first], halo), grow(macro_boxes[second], halo))]
    result.check(not crowded, "macro halos apart", f"{crowded}")
    unplaced = [name for name, item in components.items() if item["location"] is None]
    result.check(not unplaced, "every instance placed", f"{len(unplaced)}, first {unplaced[:3]}")

    # notch empty
    in_notch = [name for name, item in components.items() if item["location"]
                and overlap(box_of(item, masters), notch)]
    in_notch += [name for name, pin in layout["pins"].items() if pin["box"] and overlap(pin["box"], notch)]
    in_notch += [f"row at {x} {y}" for x, y in layout["rows"] if x > notch_x and y >= notch_y]
    in_notch += [f"{layer} at {x} {y}" for layer, x, y in layout["wires"] + layout["special"]
                 if x is not None and x > notch_x and y > notch_y]
    result.check(not in_notch, "notch empty", f"{len(in_notch)} objects, first {in_notch[:3]}")

    # pin sides and layers
    misplaced = []
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        box = pin["box"]
        if box is None:
            misplaced.append(f"{name} unplaced")
        elif matches(name, NOTCH_PORTS):
            if abs(box[2] - notch_x) > 0.001 or box[1] < notch_y:
                misplaced.append(f"{name} off the notch edge")
        elif matches(name, BOTTOM_PORTS):
            state = macro_boxes.get(found.get("*user_state*"))
            table = macro_boxes.get(found.get("*path_table*"))
            if box[1] > 0.001 or state is None or box[2] > state[0] - halo or box[0] < table[2] + halo:
                misplaced.append(f"{name} not on the bottom edge left of the user-state macro")
        elif matches(name, LEFT_PORTS):
            if box[0] > 0.001:
                misplaced.append(f"{name} off the left edge")
        else:
            misplaced.append(f"{name} has no side")
    result.check(not misplaced, "pins on their sides", f"{len(misplaced)}, first {misplaced[:3]}")
    bad_layers = [name for name, pin in layout["pins"].items()
                  if not pin["layers"] <= (SUPPLY_LAYERS - SIGNAL_LAYERS if pin["use"] in ("POWER", "GROUND")
                                           else SIGNAL_LAYERS)]
    result.check(not bad_layers, "signal pins on Metal1 to Metal5, supply pins on TopMetal1",
                 f"{bad_layers[:5]}")
    supply_pins = [name for name, pin in layout["pins"].items() if pin["use"] in ("POWER", "GROUND")]
    result.check(sorted(supply_pins) == ["VDD", "VSS"], "supply pins VDD and VSS", f"{supply_pins}")

    # routing layers
    signal_layers = {layer for layer, _, _ in layout["wires"]}
    result.check(signal_layers <= SIGNAL_LAYERS | {layer.replace("Metal", "Via") for layer in SIGNAL_LAYERS},
                 "signal wires on Metal1 to Metal5", f"{sorted(signal_layers)}")
    grid_layers = {layer for layer, _, _ in layout["special"]}
    result.check(not any(layer.startswith("TopMetal2") or layer.startswith("TopVia2") for layer in grid_layers),
                 "nothing on TopMetal2", f"{sorted(grid_layers)}")

    # scan chains
    flops = {name for name, item in cells.items() if "SCD" in masters[item["master"]]["pins"]}
    plain = [name for name, item in cells.items() if re.match(r"sg13g2_df", item["master"])]
    result.check(not plain, "every flop is a scan flop", f"{len(plain)} left, first {plain[:3]}")
    loads = {}
    for net, connections in layout["nets"].items():
        for component, pin in connections:
            loads.setdefault(net, []).append((component, pin))
    pin_net = {}
    for net, connections in layout["nets"].items():
        for component, pin in connections:
            pin_net[(component, pin)] = net

    def driven_by_test_mode(net, depth=8, inverted=False):
        connections = layout["nets"].get(net, [])
        if ("PIN", "test_mode") in connections:
            return not inverted
        for component, pin in connections:
            if not depth or component == "PIN":
                continue
            master = components[component]["master"]
            if pin in ("X", "Y") and re.match(r"sg13g2_(buf|inv)", master):
                source = pin_net.get((component, "A"))
                if source and driven_by_test_mode(source, depth - 1, inverted ^ (pin == "Y")):
                    return True
        return False

    def next_flops(net):
        found_flops = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in loads.get(current, []):
                if component == "PIN":
                    continue
                master = components[component]["master"]
                if pin == "SCD" and component in flops:
                    found_flops.append(component)
                elif re.match(r"sg13g2_(buf|inv|dlygate)", master) and pin == "A":
                    for output in ("X", "Y"):
                        if (component, output) in pin_net:
                            pending.append(pin_net[(component, output)])
                elif (re.match(r"sg13g2_and2", master) and pin == "A"
                      and driven_by_test_mode(pin_net.get((component, "B"), ""))):
                    # scan output gate, open in test mode
                    if (component, "X") in pin_net:
                        pending.append(pin_net[(component, "X")])
        return found_flops, seen

    chains = []
    broken = []
    for index in range(int(settings["scan_chains"])):
        start = next((net for net, connections in layout["nets"].items()
                      if ("PIN", f"scan_in[{index}]") in connections), None)
        chain = []
        net = start
        while True:
            following, seen = next_flops(net) if net else ([], set())
            if len(following) == 1 and following[0] not in chain:
                chain.append(following[0])
                net = pin_net.get((following[0], "Q"))
                continue
            if following or not any(("PIN", f"scan_out[{index}]") in loads.get(item, []) for item in seen):
                broken.append(f"chain {index} breaks after {len(chain)} flops")
            break
        chains.append(chain)
    lengths = [len(chain) for chain in chains]
    print(f"note  chain lengths {lengths}")
    result.check(not broken, "chains run from scan_in to scan_out", f"{broken}")
    result.check(max(lengths) - min(lengths) <= 1, "chains balanced within one flop")
    on_chains = {name for chain in chains for name in chain}

    def spare_use(name):
        for pin, kind in sorted(masters[components[name]["master"]]["pins"].items()):
            net = pin_net.get((name, pin))
            if kind == "OUTPUT" and net and len(layout["nets"][net]) > 1:
                return f"{pin} drives {net}"
        for pin in ("SCD", "SCE"):
            net = pin_net.get((name, pin))
            drivers = [component for component, other in layout["nets"].get(net, []) if component != "PIN"
                       and masters[components[component]["master"]]["pins"].get(other) == "OUTPUT"]
            if not drivers or components[drivers[0]]["master"] not in TIE_CELLS:
                return f"{pin} is on {net or 'no net'}, which no tie cell drives"
        return None

    spares = {name: spare_use(name) for name in flops if args.spare_prefix and name.startswith(args.spare_prefix)}
    idle = {name for name, use in spares.items() if use is None}
    print(f"note  {len(idle)} idle spare flops ({args.spare_prefix}*) skipped")
    for name in sorted(set(spares) - idle):
        print(f"note  spare flop {name} is in use, {spares[name]}")
    off = sorted(flops - idle - on_chains)
    result.check(not off, "every scan flop on a chain", f"{len(off)} off, first {off[:3]}")

    # no chain ends on a synchronizer's first stage
    groups = {}
    for name in flops:
        parts = re.split(r"[/.]", name)
        for i, part in enumerate(parts[:-1]):
            if matches(part, settings["synchronizer_patterns"]):
                groups.setdefault("/".join(parts[:i + 1]), set()).add(name)
    first_stages = set()
    for members in groups.values():
        for name in members:
            net = pin_net.get((name, "D"))
            drivers = [component for component, pin in loads.get(net, [])
                       if component != "PIN" and masters[components[component]["master"]]["pins"].get(pin) == "OUTPUT"]
            if not any(driver in members for driver in drivers):
                first_stages.add(name)
    print(f"note  {len(first_stages)} synchronizer first stages")
    ends = [chain[-1] for chain in chains if chain and chain[-1] in first_stages]
    result.check(not ends, "no chain ends on a synchronizer first stage", f"{ends}")

    print(f"floorplan check: {result.passed} passed, {result.failed} failed")
    return 1 if result.failed else 0


if __name__ == "__main__":
    sys.exit(main())
