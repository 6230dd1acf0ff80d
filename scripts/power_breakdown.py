#!/usr/bin/env python3
"""Power of a signed-off layout by figure, macro, unit and register group, with the macro accesses and register
loads of the workload run on the RTL, written as CSV tables."""

import argparse
import csv
import hashlib
import itertools
import json
import math
import os
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402
import load_monitor  # noqa: E402
import netlist_graph  # noqa: E402
import unit_counts  # noqa: E402
from check_utilization import core_area  # noqa: E402
from def_layout import LayoutError, macro, read_def, read_lef, standard_cell  # noqa: E402

CHIPS_PER_SYMBOL = 256
CYCLES_PER_CHIP = 30
SYMBOL_CYCLES = CHIPS_PER_SYMBOL * CYCLES_PER_CHIP
CATEGORIES = ("registers", "clock_gates", "clock_tree_buffers", "combinational", "macros")
PHYSICAL = re.compile(r"fill|decap|antenna|tap", re.I)
SRAM_STATES = {
    "read": {"A_MEN": 1, "A_WEN": 0, "A_REN": 1},
    "write": {"A_MEN": 1, "A_WEN": 1, "A_REN": 0},
    "read_write": {"A_MEN": 1, "A_WEN": 1, "A_REN": 1},
}
COUNTED = {"read": "reads", "write": "writes", "read_write": "both"}


class BreakdownError(Exception):
    pass


def mw(watts):
    return round(watts * 1e3, 5)


# inputs of the sign-off

def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise BreakdownError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise BreakdownError(f"{path}:{number}: cannot read '{line.strip()[:60]}'")
            rows[fields[0]] = (fields[1], *(float(value) for value in fields[2:]))
    return rows


def read_activity(path):
    """{pin or port: (toggles per second, duty)} of the sign-off's annotation script."""
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.match(line.rstrip("\n"))
            if not match:
                raise BreakdownError(f"{path}: cannot read '{line.strip()[:80]}'")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise BreakdownError(f"{path}: no activity")
    return activity


def read_groups(path):
    """The sign-off's grouping of instances into clock and sequential, from its clock session's log."""
    groups = {}
    clocks = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "GROUP":
            groups[words[2]] = words[1]
        elif len(words) == 4 and words[0] == "CLOCK":
            clocks[words[1]] = float(words[2]) * 1e9
    if not groups:
        raise BreakdownError(f"{path}: no GROUP lines")
    return groups, clocks


def spef_of(power_script):
    match = re.search(r'set ::so::spef "([^"]*)"', Path(power_script).read_text())
    if not match:
        raise BreakdownError(f"{power_script}: names no parasitics")
    return match.group(1)


def spef_totals(path, nets):
    """Total capacitance in pF of the named nets."""
    names = {}
    totals = {}
    wanted = set(nets)
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                words = line.split()
                name = names.get(words[1], words[1])
                if name in wanted:
                    totals[name] = float(words[2])
            elif line.startswith("*C_UNIT") and line.split()[1:] != ["1", "PF"]:
                raise BreakdownError(f"{path}: capacitance unit {' '.join(line.split()[1:])}, not 1 PF")
            elif line[:1] == "*" and line[1:2].isdigit():
                key, value = line.split(None, 1)
                names[key] = value.strip().replace("\\", "")
    missing = wanted - totals.keys()
    if missing:
        raise BreakdownError(f"{path}: no parasitics for {', '.join(sorted(missing))}")
    return totals


def clock_nets(def_path):
    text = Path(def_path).read_text(errors="replace")
    start = re.search(r"^NETS\s+\d+\s*;", text, re.M)
    if not start:
        raise BreakdownError(f"{def_path}: no NETS section")
    nets = set()
    for statement in text[start.end():text.index("END NETS", start.end())].split(";"):
        if "USE CLOCK" in statement:
            nets.add(statement.split()[1].replace("\\", ""))
    if not nets:
        raise BreakdownError(f"{def_path}: no net has USE CLOCK")
    return nets


def read_simulation(path):
    accesses = {}
    loads = {}
    units = {}
    cycles = {}
    period = None
    passed = False
    for line in Path(path).read_text(errors="replace").splitlines():
        words = line.split()
        if line.startswith("BENCH PASS"):
            passed = True
        if not words or words[0] not in ("ACCESS", "LOAD", "UNIT"):
            continue
        if words[0] == "ACCESS" and words[1] == "cycles":
            cycles["access"] = int(words[2])
            period = float(words[4])
        elif words[0] == "ACCESS":
            fields = dict(zip(words[2::2], (int(value) for value in words[3::2])))
            accesses[words[1]] = fields
        elif words[0] == "LOAD" and words[1] == "cycles":
            cycles["load"] = int(words[2])
        elif words[0] == "LOAD":
            loads[words[1]] = (int(words[2]), int(words[3]))
        else:
            units[words[1]] = int(words[2])
    if not passed:
        raise BreakdownError(f"{path}: the workload run did not end with BENCH PASS")
    if not accesses or not loads or period is None or len(set(cycles.values())) != 1:
        raise BreakdownError(f"{path}: no macro accesses, register loads or cycle count")
    return accesses, loads, units, cycles["access"], period


# Liberty figures

def cells_of(paths):
    cells = {}
    voltage = None
    for path in paths:
        library = liberty.parse(path)
        voltage = voltage or float(library.get("nom_voltage", "0") or 0)
        for cell in library.children("cell"):
            cells.setdefault(cell.name, cell)
    return cells, voltage


def pin_group(cell, name):
    for group in cell.children("pin") + cell.children("bus"):
        if group.name == name:
            return group
        for member in group.children("pin"):
            if member.name == name:
                return member
    raise BreakdownError(f"{cell.name} has no pin {name}")


def table_value(group, slew):
    """A one-dimensional power table at an input slew, or a scalar."""
    values = [float(value) for value in ",".join(group.get("values")).replace('"', "").split(",") if value.strip()]
    index = group.get("index_1")
    if not index or len(values) == 1:
        return values[0]
    points = [float(value) for value in ",".join(index).replace('"', "").split(",")]
    values = values[:len(points)]
    if slew <= points[0]:
        return values[0]
    for (x0, y0), (x1, y1) in zip(zip(points, values), zip(points[1:], values[1:])):
        if slew <= x1:
            return y0 + (y1 - y0) * (slew - x0) / (x1 - x0)
    return values[-1]


def pin_energies(cell, pin, slew):
    """[(when or None, rise plus fall energy in pJ)] of a pin's own internal power."""
    found = []
    for group in pin_group(cell, pin).children("internal_power"):
        if group.get("related_pin"):
            continue
        energy = sum(table_value(table, slew) for table in group.groups if table.kind in ("rise_power", "fall_power"))
        found.append((group.get("when"), energy))
    return found


def probability(when, duties):
    """Chance that a condition holds with every pin independent at its duty, as the timer takes it."""
    function = liberty.Function(when)
    names = function.variables()
    total = 0.0
    for values in itertools.product((0, 1), repeat=len(names)):
        assignment = dict(zip(names, values))
        if function.evaluate(assignment):
            total += math.prod(duties[name] if value else 1 - duties[name] for name, value in assignment.items())
    return total


def clock_pin_power(energies, duties, density):
    """Watts of a clock pin's own internal power, each condition at the chance that the timer gives it."""
    return sum(probability(when, duties) * value for when, value in energies if when) * 1e-12 * density / 2


def state_holds(when, state):
    return bool(liberty.Function(when).evaluate(state))


# netlist structure

class Design:
    def __init__(self, netlist, kinds, clock_set, prefix):
        self.netlist = netlist
        self.kinds = kinds
        self.clock_set = clock_set
        self.prefix = prefix
        self.category = {}
        for name, (master, _) in netlist.instances.items():
            self.category[name] = self._category(name, master)

    def _category(self, name, master):
        kind = self.kinds.get(master)
        if name.startswith("spare_"):
            return "spare"
        if PHYSICAL.search(master):
            return "physical"
        if kind == "macro":
            return "macros"
        if kind == "flop":
            return "registers"
        if kind == "clock gate":
            return "clock_gates"
        if any(net in self.clock_set for net in self.netlist.outputs[name]):
            return "clock_tree_buffers"
        return "combinational"

    def named_unit(self, name):
        if not name.startswith(self.prefix):
            return None
        rest = name[len(self.prefix):]
        if "." not in rest or not rest.startswith("u_"):
            return None
        return rest.split(".")[0]

    def clock_sinks(self):
        """{clock cell: Counter of units of the registers and macros below it}."""
        memo = {}

        def below(net):
            if net in memo:
                return memo[net]
            found = Counter()
            memo[net] = found
            for load, _ in self.netlist.loads.get(net, []):
                if load == "port":
                    continue
                category = self.category[load]
                if category in ("registers", "macros"):
                    found[self.named_unit(load) or "unassigned"] += 1
                elif category == "spare":
                    found["spare cells"] += 1
                elif category in ("clock_tree_buffers", "clock_gates"):
                    for output in self.netlist.outputs[load]:
                        found.update(below(output))
            return found

        sinks = {}
        for name, category in self.category.items():
            if category in ("clock_tree_buffers", "clock_gates"):
                total = Counter()
                for output in self.netlist.outputs[name]:
                    total.update(below(output))
                sinks[name] = total
        return sinks

    def units(self):
        """{instance: {unit: share}}: named cells by their name, clock cells by the registers below them, and
        other cells by the units that they drive, else by those that drive them."""
        shares = {}
        single = {}
        for name, category in self.category.items():
            if category == "spare":
                shares[name] = {"spare cells": 1.0}
            elif category == "physical":
                shares[name] = {"physical cells": 1.0}
            elif (unit := self.named_unit(name)) is not None:
                single[name] = unit

        for name, sinks in self.clock_sinks().items():
            if name in single:
                continue
            total = sum(sinks.values())
            if total:
                shares[name] = {unit: count / total for unit, count in sinks.items()}
                single[name] = max(sorted(sinks), key=sinks.get)

        # a cell that drives a net named in a unit computes a signal of that unit
        pending = set()
        for name, category in self.category.items():
            if name in single or name in shares:
                continue
            named = [self.named_unit(net) for net in self.netlist.outputs[name]]
            named = [unit for unit in named if unit]
            if named:
                single[name] = Counter(named).most_common(1)[0][0]
            else:
                pending.add(name)

        def vote(neighbours):
            changed = {}
            for name in pending:
                votes = Counter(single[other] for other in neighbours(name) if other in single)
                if votes:
                    changed[name] = max(sorted(votes), key=votes.get)
            return changed

        def fanout(name):
            return [load for net in self.netlist.outputs[name] for load, _ in self.netlist.loads.get(net, [])
                    if load != "port"]

        def fanin(name):
            drivers = (self.netlist.drivers.get(net) for net in self.netlist.inputs[name])
            return [driver[0] for driver in drivers if driver and driver[0] != "port"]

        for neighbours in (fanout, fanin):
            while pending:
                changed = vote(neighbours)
                if not changed:
                    break
                single.update(changed)
                pending -= changed.keys()

        for name in pending:
            shares[name] = {"unassigned": 1.0}
        for name, unit in single.items():
            shares.setdefault(name, {unit: 1.0})
        return shares

    def clock_source(self, flop, pin="CLK"):
        """The clock gate in front of a flop's clock pin, if any, through the tree's buffers."""
        net = self.netlist.net_of(flop, pin)
        for _ in range(64):
            driver = self.netlist.drivers.get(net)
            if driver is None:
                return ("undriven", net)
            name, _ = driver
            if name == "port":
                return ("port", net)
            category = self.category[name]
            if category == "clock_gates":
                return ("gate", name)
            if category != "clock_tree_buffers":
                return ("logic", name)
            inputs = self.netlist.inputs[name]
            if len(inputs) != 1:
                return ("mux", name)
            net = inputs[0]
        raise BreakdownError(f"the clock of {flop} runs through more than 64 cells")


# tables

def write_table(path, header, rows, source, script="scripts/power_breakdown.py"):
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w", newline="") as handle:
        handle.write(f"# generated by {script} from {source}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_inputs(report, def_path, source):
    """The layout and, if given, the RTL are the ones that the sign-off read."""
    inputs = report.get("inputs", {})
    layouts = {key: value for key, value in inputs.items() if key.endswith("final.def")}
    if len(layouts) != 1:
        raise BreakdownError("the sign-off report names no single final.def among its inputs")
    if sha256(def_path) != next(iter(layouts.values())):
        raise BreakdownError(f"{def_path} is not the layout that the sign-off read ({next(iter(layouts))})")
    checked = 0
    if source:
        for key, value in inputs.items():
            if key.startswith(("rtl/", "tb/")):
                path = Path(source) / key
                if not path.exists() or sha256(path) != value:
                    raise BreakdownError(f"{path} differs from the {key} that the sign-off read")
                checked += 1
    return checked


def headroom(def_path, lefs, limit):
    masters, sites = read_lef(lefs)
    layout = read_def(def_path)
    units = layout["units"]
    boxes = []
    for _, site, x, y, columns, lines, step_x, step_y in layout["rows"]:
        width, height = (round(size * units) for size in sites[site])
        boxes.append((x, y, x + (columns - 1) * step_x + width, y + (lines - 1) * step_y + height))
    xs = [x for x, _ in layout["die"]]
    ys = [y for _, y in layout["die"]]
    margins = (min(box[0] for box in boxes) - min(xs), min(box[1] for box in boxes) - min(ys),
               max(xs) - max(box[2] for box in boxes), max(ys) - max(box[3] for box in boxes))
    core = core_area(layout["die"], margins) / units ** 2
    cells = 0.0
    macros = 0.0
    for name, master, _ in layout["instances"]:
        width, height, lef_class = masters[master]
        if macro(lef_class):
            macros += width * height
        elif standard_cell(lef_class):
            cells += width * height
    used = cells + macros
    return core, cells, macros, 100 * used / core, limit / 100 * core - used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="the sign-off's output folder of one level")
    parser.add_argument("--netlist", required=True, help="final netlist of the layout")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the layout")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--liberty", action="append", required=True,
                        help="typical Liberty of the standard cells and of each macro")
    parser.add_argument("--simulation", required=True, help="log of the workload run with both monitors")
    parser.add_argument("--source", help="checkout whose RTL ran, checked against the sign-off's inputs")
    parser.add_argument("--prefix", default="", help="path of the core inside the top, such as 'u_fdpch.'")
    parser.add_argument("--run", required=True, help="the run that made the sign-off outputs, for the tables")
    parser.add_argument("--clock-slew-ns", type=float, default=0.1, help="clock slew for Liberty look-ups")
    parser.add_argument("--utilization-max", type=float, default=52.0)
    parser.add_argument("--top", type=int, default=15, help="register groups listed on the terminal")
    parser.add_argument("--out", required=True, help="folder of the CSV tables")
    arguments = parser.parse_args()

    try:
        return breakdown(arguments)
    except (BreakdownError, netlist_graph.NetlistError, unit_counts.NetlistError, LayoutError, OSError,
            ValueError, KeyError) as error:
        print(f"error: {'missing ' if isinstance(error, KeyError) else ''}{error}", file=sys.stderr)
        return 1


def breakdown(arguments):
    signoff = Path(arguments.signoff)
    out = Path(arguments.out)
    report = json.loads((signoff / "report.json").read_text())
    figures = report["figures"]
    checked = check_inputs(report, arguments.def_file, arguments.source)
    source = f"the sign-off outputs of {arguments.run} ({signoff.name})"

    instances = read_instances(signoff / "power" / "instances.tsv")
    activity = read_activity(signoff / "activity" / "activity.tcl")
    groups, clocks = read_groups(signoff / "power" / "clocks.log")
    accesses, loads, unit_loads, cycles, period_ns = read_simulation(arguments.simulation)
    cells, voltage = cells_of(arguments.liberty)
    kinds = unit_counts.library_cells(arguments.liberty)
    netlist = netlist_graph.Netlist(arguments.netlist, netlist_graph.pin_directions(arguments.liberty))
    design = Design(netlist, kinds, clock_nets(arguments.def_file), arguments.prefix)
    if set(instances) != set(netlist.instances):
        raise BreakdownError("the netlist and the sign-off's instance table name different instances")

    frequency = 1e9 / period_ns
    run_ns = cycles * period_ns
    symbols = cycles / SYMBOL_CYCLES
    print(f"run: {cycles} clk_core cycles of {period_ns} ns, {run_ns / 1e3:.1f} us, {symbols:.2f} symbols; "
          f"sign-off workload {figures['workload_ns'] / 1e3:.1f} us")

    # figures, and the same sums from the instance table with the sign-off's grouping
    sums = Counter()
    for name, (_, internal, switching, leakage, total) in instances.items():
        sums["power"] += total
        sums["internal_power"] += internal
        sums["switching_power"] += switching
        sums["leakage_power"] += leakage
        group = "macro" if design.category[name] == "macros" else groups.get(name, "combinational")
        sums[f"{group}_power"] += total
    rows = []
    for figure in ("power", "internal_power", "switching_power", "leakage_power", "clock_power",
                   "sequential_power", "combinational_power", "macro_power"):
        rows.append((figure, round(figures[f"{figure}_mw"], 5), mw(sums[figure])))
    rows.append(("workload_ns", figures["workload_ns"], round(run_ns, 2)))
    write_table(out / "figures.csv", ("figure", "signoff_mw", "from_instances_mw"), rows, source)
    for figure, signed, summed in rows[:-1]:
        if abs(signed - summed) > 1e-3 * max(abs(signed), 1e-3):
            raise BreakdownError(f"{figure}: {summed} mW from the instances against {signed} mW signed off")

    # macros: the sign-off's figure, the counted accesses and what the Liberty gives for them
    rows = []
    for name, category in sorted(design.category.items()):
        if category != "macros":
            continue
        master, internal, switching, leakage, total = instances[name]
        wrapper = name[len(arguments.prefix):].replace(".memory.u_macro", "")
        counts = accesses.get(wrapper)
        if counts is None:
            raise BreakdownError(f"the workload run counted no accesses of {wrapper}")
        clock_pin = pin_energies(cells[master], "A_CLK", arguments.clock_slew_ns)
        energy = {state: sum(value for when, value in clock_pin if when and state_holds(when, values))
                  for state, values in SRAM_STATES.items()}
        counted = sum(counts[COUNTED[state]] * energy[state] for state in SRAM_STATES) * 1e-12 / (run_ns * 1e-9)
        duties = {pin: activity[f"{name}.{pin}"][1] for pin in ("A_MEN", "A_WEN", "A_REN")}
        expected = clock_pin_power(clock_pin, duties, activity[f"{name}.A_CLK"][0])
        # the BIST clock pin shares the A_CLK net from release 1.8; its energy
        # hangs on the BIST enables, which stay low outside a test
        bist_density = activity.get(f"{name}.A_BIST_CLK", (0.0, 0.0))[0]
        if bist_density:
            bist_pin = pin_energies(cells[master], "A_BIST_CLK", arguments.clock_slew_ns)
            bist_duties = {pin: activity[f"{name}.{pin}"][1] for pin in ("A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN")}
            expected += clock_pin_power(bist_pin, bist_duties, bist_density)
        assumed = {state: probability(" & ".join(("" if level else "!") + pin for pin, level in values.items()), duties)
                   for state, values in SRAM_STATES.items()}
        rows.append((wrapper, master, mw(internal), mw(switching), mw(leakage), mw(total),
                     counts["reads"], counts["writes"], counts["both"], counts["idle"], counts["unknown"],
                     round(counts["reads"] / symbols, 1), round(counts["writes"] / symbols, 1),
                     round(counts["both"] / symbols, 1), round(counts["idle"] / symbols, 1),
                     round(energy["read"], 4), round(energy["write"], 4), round(energy["read_write"], 4),
                     mw(counted), round(duties["A_MEN"], 6), round(duties["A_WEN"], 6), round(duties["A_REN"], 6),
                     round(counts["reads"] / cycles, 6), round(assumed["read"], 6),
                     round(counts["writes"] / cycles, 6), round(assumed["write"], 6),
                     mw(expected), mw(internal - expected)))
    write_table(out / "macros.csv",
                ("macro", "master", "signoff_internal_mw", "signoff_switching_mw", "signoff_leakage_mw",
                 "signoff_total_mw", "reads", "writes", "read_writes", "idle", "unknown", "reads_per_symbol",
                 "writes_per_symbol", "read_writes_per_symbol", "idle_per_symbol", "read_pj", "write_pj",
                 "read_write_pj", "access_count_mw", "men_duty", "wen_duty", "ren_duty", "read_share",
                 "signoff_read_share", "write_share", "signoff_write_share", "signoff_clock_pin_mw_from_duties",
                 "signoff_other_pins_mw"), rows, source)
    rows = [("cycles", cycles), ("period_ns", period_ns), ("run_us", round(run_ns / 1e3, 3)),
            ("symbol_cycles", SYMBOL_CYCLES), ("symbols", round(symbols, 4))]
    write_table(out / "run.csv", ("item", "value"), rows, f"{source} and the workload run on the RTL")

    # units, split by kind of cell
    shares = design.units()
    table = defaultdict(Counter)
    cell_counts = Counter()
    for name, (_, internal, switching, leakage, total) in instances.items():
        cell_counts[max(shares[name], key=shares[name].get)] += 1
        category = design.category[name]
        kind = category if category in CATEGORIES else ("registers" if kinds.get(netlist.master(name)) == "flop"
                                                        else "combinational")
        for unit, share in shares[name].items():
            table[unit][kind] += total * share
    order = sorted((unit for unit in table if unit.startswith("u_")), key=lambda unit: -sum(table[unit].values()))
    order += [unit for unit in ("spare cells", "physical cells", "unassigned") if unit in table]
    rows = []
    total = Counter()
    for unit in order:
        total.update(table[unit])
        load_share = unit_loads.get(unit)
        rows.append((unit, *(mw(table[unit][kind]) for kind in CATEGORIES), mw(sum(table[unit].values())),
                     cell_counts[unit], "" if load_share is None else round(load_share / cycles, 5)))
    rows.append(("total", *(mw(total[kind]) for kind in CATEGORIES), mw(sum(total.values())), sum(cell_counts.values()),
                 ""))
    write_table(out / "units.csv", ("unit", *(f"{kind}_mw" for kind in CATEGORIES), "total_mw", "instances",
                                    "load_share"),
                rows, source)

    # clock tree: the buffers' own power and the switching of every clock net
    tree = Counter()
    port_nets = []
    for net in design.clock_set:
        driver = netlist.drivers.get(net)
        if driver and driver[0] == "port":
            port_nets.append(net)
    for name, category in design.category.items():
        if category not in ("clock_tree_buffers", "clock_gates"):
            continue
        _, internal, switching, leakage, _ = instances[name]
        tree[f"{category}_internal"] += internal
        tree[f"{category}_switching"] += switching
        tree[f"{category}_leakage"] += leakage
    capacitance = spef_totals(spef_of(signoff / "power" / "power.tcl"), port_nets)
    for net in port_nets:
        pins = 0.0
        for load, pin in netlist.loads.get(net, []):
            if load != "port":
                pins += float(pin_group(cells[netlist.master(load)], pin).get("capacitance", 0))
        tree["port_switching"] += 0.5 * (capacitance[net] + pins) * 1e-12 * voltage ** 2 * activity[net][0]
    own = tree["clock_tree_buffers_internal"] + tree["clock_tree_buffers_switching"] + \
        tree["clock_gates_switching"] + tree["port_switching"]
    rows = [("buffers internal", mw(tree["clock_tree_buffers_internal"])),
            ("buffers leakage", mw(tree["clock_tree_buffers_leakage"])),
            ("buffer nets switching", mw(tree["clock_tree_buffers_switching"])),
            ("clock gate nets switching", mw(tree["clock_gates_switching"])),
            ("port nets switching", mw(tree["port_switching"])),
            ("clock gates internal", mw(tree["clock_gates_internal"])),
            ("clock gates leakage", mw(tree["clock_gates_leakage"])),
            ("clock tree own", mw(own)),
            ("sign-off clock figure", round(figures["clock_power_mw"], 5))]
    write_table(out / "clock_tree.csv", ("item", "mw"), rows, source)

    # energy of a clock edge that loads nothing, from the instances and from the Liberty
    flop_idle = defaultdict(list)
    for name, category in design.category.items():
        if kinds.get(netlist.master(name)) != "flop":
            continue
        clock = activity.get(f"{name}.CLK", (0, 0))[0]
        data = activity.get(f"{name}.D", (0, 0))[0]
        output = activity.get(f"{name}.Q", (0, 0))[0]
        if clock / (2 * frequency) > 0.99 and data == 0 and output == 0:
            flop_idle[netlist.master(name)].append(instances[name][1] / (clock / 2))
    gate_closed = []
    for name, category in design.category.items():
        if category == "clock_gates":
            clock = activity.get(f"{name}.CLK", (0, 0))[0]
            if clock / (2 * frequency) > 0.99 and activity.get(f"{name}.GCLK", (1, 0))[0] == 0:
                gate_closed.append(instances[name][1] / (clock / 2))
    energy_rows = []
    idle_energy = {}
    for master in sorted({netlist.master(name) for name in design.category if kinds.get(netlist.master(name)) == "flop"}):
        cell = cells[master]
        states = pin_energies(cell, "CLK", arguments.clock_slew_ns)
        held = [value for when, value in states if when and "D" in liberty.Function(when).variables()
                and state_holds(when, {"D": 0, "Q": 0, "RESET_B": 1, "SCE": 0, "SCD": 0})]
        default = [value for when, value in states if not when]
        pin = float(pin_group(cell, "CLK").get("capacitance")) * 1e-12 * voltage ** 2
        measured = statistics.median(flop_idle[master]) if flop_idle[master] else None
        idle_energy[master] = (measured if measured is not None else held[0] + sum(default)) + pin
        energy_rows.append((master, cell.get("area"), len(flop_idle[master]),
                            "" if measured is None else round(measured * 1e15, 2), round(held[0] * 1e3, 2),
                            round(sum(default) * 1e3, 2), round(pin * 1e15, 2), round(idle_energy[master] * 1e15, 2)))
    gate = cells["sg13g2_slgcp_1"]
    gate_clock = sum(value for _, value in pin_energies(gate, "CLK", arguments.clock_slew_ns))
    gate_pin = float(pin_group(gate, "CLK").get("capacitance")) * 1e-12 * voltage ** 2
    measured = statistics.median(gate_closed) if gate_closed else None
    energy_rows.append(("sg13g2_slgcp_1 (closed)", gate.get("area"), len(gate_closed),
                        "" if measured is None else round(measured * 1e15, 2), "", round(gate_clock * 1e3, 2),
                        round(gate_pin * 1e15, 2), round(((measured or gate_clock * 1e-12) + gate_pin) * 1e15, 2)))
    energy_rows.append(("sg13g2_and2_2 isolation bit", cells["sg13g2_and2_2"].get("area"), "", "", "", "", "", ""))
    write_table(out / "clock_energy.csv",
                ("cell", "area_um2", "idle_instances", "instances_fj_per_cycle", "liberty_held_fj",
                 "liberty_unconditional_fj", "clock_pin_net_fj", "per_cycle_fj"), energy_rows, source)

    # register groups
    members = defaultdict(list)
    for name in design.category:
        if kinds.get(netlist.master(name)) != "flop":
            continue
        register = load_monitor.register_name(name)
        if not register.startswith(arguments.prefix) or design.named_unit(name) is None:
            continue
        group, _ = load_monitor.group_of(register)
        members[group].append(name)
    if set(members) != set(loads):
        missing = sorted(set(members) ^ set(loads))
        raise BreakdownError(f"the netlist's register vectors and the run's differ: {', '.join(missing[:5])}")
    group_rows = []
    for group, flops in members.items():
        sources = Counter()
        for flop in flops:
            kind, name = design.clock_source(flop)
            sources[name if kind == "gate" else kind] += 1
        gates = [name for name in sources if name in design.category]
        if not gates:
            gated = "no"
        elif sum(sources[name] for name in gates) < len(flops):
            gated = "partly"
        else:
            gated = "yes"
        gate_kind = sorted({"inferred" if name.startswith("clockgate$") else "clock_gate" for name in gates})
        clock_share = statistics.mean(activity[f"{flop}.CLK"][0] for flop in flops) / (2 * frequency)
        data_toggles = statistics.mean(activity[f"{flop}.D"][0] for flop in flops) / frequency
        load_share = loads[group][1] / cycles
        power = sum(instances[flop][4] for flop in flops)
        idle = sum(idle_energy[netlist.master(flop)] for flop in flops)
        idle_power = idle * frequency * max(0.0, clock_share - load_share)
        enabled = sum("$_DFFE" in flop for flop in flops)
        group_rows.append([group[len(arguments.prefix):], design.named_unit(flops[0]), len(flops), enabled,
                           loads[group][1], round(load_share, 5), round(clock_share, 5), gated,
                           "/".join(gate_kind), " ".join(sorted(gates)[:2]) + (" ..." if len(gates) > 2 else ""),
                           mw(power), round(idle * 1e15, 1), mw(idle_power), round(data_toggles, 5)])
    group_rows.sort(key=lambda row: (-row[12], row[0]))
    header = ("group", "unit", "flops", "enable_flops", "load_cycles", "load_share", "clock_share", "gated",
              "gate_kind", "gates", "power_mw", "idle_fj_per_clock", "idle_clock_mw", "d_toggles_per_cycle")
    write_table(out / "registers.csv", header, group_rows, f"{source} and the workload run on the RTL")

    families = defaultdict(list)
    for row in group_rows:
        families[re.sub(r"\[\d+\]", "[*]", row[0])].append(row)
    family_rows = []
    for family, rows in families.items():
        flops = sum(row[2] for row in rows)
        weighted = lambda column: sum(row[column] * row[2] for row in rows) / flops  # noqa: E731
        gated = Counter(row[7] for row in rows)
        family_rows.append([family, rows[0][1], len(rows), flops, sum(row[3] for row in rows), round(weighted(5), 5),
                            round(weighted(6), 5), "yes" if gated["yes"] == len(rows) else "no"
                            if gated["no"] == len(rows) else f"{gated['yes']} of {len(rows)}",
                            "/".join(sorted({row[8] for row in rows} - {""})),
                            round(sum(row[10] for row in rows), 5), round(sum(row[12] for row in rows), 5),
                            round(weighted(13), 5)])
    family_rows.sort(key=lambda row: (-row[10], row[0]))
    write_table(out / "register_families.csv",
                ("family", "unit", "vectors", "flops", "enable_flops", "load_share", "clock_share", "gated",
                 "gate_kind", "power_mw", "idle_clock_mw", "d_toggles_per_cycle"), family_rows, f"{source} and the workload run on the RTL")

    # flops by unit: behind a gate, with an enable, and the power of their clocked cycles without a load
    flop_counts = defaultdict(Counter)
    for row in group_rows:
        counts = flop_counts[row[1]]
        counts["flops"] += row[2]
        counts["enable_flops"] += row[3]
        counts["gated_flops"] += row[2] if row[7] == "yes" else 0
        counts["idle_clock_mw"] += row[12]
    unit_rows = []
    for unit in sorted(flop_counts, key=lambda unit: -flop_counts[unit]["idle_clock_mw"]):
        counts = flop_counts[unit]
        unit_rows.append((unit, counts["flops"], counts["gated_flops"], counts["enable_flops"],
                          round(counts["idle_clock_mw"], 5), "" if unit not in unit_loads else
                          round(unit_loads[unit] / cycles, 5)))
    write_table(out / "unit_registers.csv", ("unit", "flops", "gated_flops", "enable_flops", "idle_clock_mw",
                                              "load_share"), unit_rows, f"{source} and the workload run on the RTL")

    # area under the utilization limit, counted as the project's own check counts it
    core, cell_area, macro_area, utilization, spare = headroom(arguments.def_file, arguments.lef,
                                                               arguments.utilization_max)
    rows = [("core_um2", round(core, 1)), ("standard_cell_um2", round(cell_area, 1)), ("macro_um2", round(macro_area, 1)),
            ("utilization_pct", round(utilization, 3)), ("limit_pct", arguments.utilization_max),
            ("headroom_um2", round(spare, 1)), ("signoff_core_um2", figures["core_area_um2"]),
            ("signoff_utilisation_pct", round(figures["utilisation_pct"], 3))]
    write_table(out / "headroom.csv", ("item", "value"), rows, source)

    print(f"power {figures['power_mw']:.3f} mW; clock tree {own * 1e3:.3f} mW against the sign-off's clock "
          f"{figures['clock_power_mw']:.3f} mW; utilization {utilization:.2f}%, {spare:.0f} um2 under "
          f"{arguments.utilization_max:g}%; {checked} RTL and bench files match the sign-off's inputs")
    for row in family_rows[:arguments.top]:
        print("  " + " ".join(str(value) for value in row))
    print(f"tables in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
