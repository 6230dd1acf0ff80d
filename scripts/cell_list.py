#!/usr/bin/env python3
"""Write the yield-approved standard-cell list and its don't-use complement from the kit's Liberty."""

import argparse
import itertools
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402

DEFAULT_LIBERTY = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref",
                               "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")

DRIVE = re.compile(r"^(?P<family>.+)_(?P<drive>\d+)$")
DELAY_FAMILY = re.compile(r"dly|delay", re.I)

RULES = {
    "three_state": "tri-state driver",
    "bus_keeper": "bus keeper, serves only tri-state nets",
    "latch": "standalone latch",
    "four_input_gate": "four-input gate",
    "four_input_mux": "four-input mux",
    "drive_one": "drive-1 size of a gate that also comes larger",
    "largest_inverter": "largest inverter",
    "largest_buffer": "largest buffer",
    "delay": "delay cell other than the shortest",
}


class Cell:
    def __init__(self, group):
        self.name = group.name
        self.group = group
        self.area = float(group.get("area", "0"))
        match = DRIVE.match(self.name)
        self.family = match.group("family") if match else self.name
        self.drive = int(match.group("drive")) if match else None
        pins = group.children("pin")
        for bus in group.children("bus") + group.children("bundle"):
            pins.extend(bus.children("pin") or [bus])
        self.inputs = [pin.name for pin in pins if pin.get("direction") == "input"]
        self.outputs = [pin for pin in pins if pin.get("direction") == "output"]
        self.inouts = [pin for pin in pins if pin.get("direction") == "inout"]
        self.three_state = any(pin.get("three_state") for pin in pins)
        self.bus_keeper = any(pin.get("driver_type") == "bus_hold" for pin in pins)
        self.sequential = bool(group.children("ff") or group.children("latch")
                               or group.children("statetable") or group.children("ff_bank")
                               or group.children("latch_bank"))
        self.latch = bool(group.children("latch") or group.children("latch_bank"))
        self.clock_gate = group.get("clock_gating_integrated_cell") is not None
        self.function = None
        functions = [pin.get("function") for pin in self.outputs if pin.get("function")]
        if not self.sequential and len(self.outputs) == 1 and len(functions) == 1:
            self.function = liberty.Function(functions[0])

    @property
    def physical_only(self):
        """Fill, decap and antenna cells: no output, so no logic function."""
        return not self.outputs and not self.inouts and not self.sequential

    @property
    def combinational(self):
        return self.function is not None and not self.three_state

    def table(self):
        return self.function.truth_table(sorted(self.inputs))

    def is_buffer_function(self):
        return (self.combinational and len(self.inputs) == 1
                and self.function.truth_table(self.inputs) == (0, 1))

    def is_inverter_function(self):
        return (self.combinational and len(self.inputs) == 1
                and self.function.truth_table(self.inputs) == (1, 0))

    def is_delay(self):
        return self.is_buffer_function() and bool(DELAY_FAMILY.search(self.family))

    def mean_delay(self):
        """Mean of every cell_rise and cell_fall entry on the cell's timing arcs."""
        values = []
        for pin in self.outputs:
            for timing in pin.children("timing"):
                for table in timing.children("cell_rise") + timing.children("cell_fall"):
                    rows = table.get("values") or []
                    text = " ".join(rows) if isinstance(rows, list) else rows
                    values.extend(float(number) for number in re.split(r"[,\s]+", text.strip()) if number)
        if not values:
            raise ValueError(f"{self.name}: no delay table")
        return sum(values) / len(values)


def is_mux(cell, data_count):
    """True if some select inputs pick exactly one of data_count data inputs in every state."""
    if not cell.combinational:
        return False
    select_count = data_count.bit_length() - 1
    if 2 ** select_count != data_count or len(cell.inputs) != data_count + select_count:
        return False
    for selects in itertools.combinations(cell.inputs, select_count):
        data = [pin for pin in cell.inputs if pin not in selects]
        chosen = set()
        for select_values in itertools.product((0, 1), repeat=select_count):
            picks = []
            for candidate in data:
                follows = True
                for data_values in itertools.product((0, 1), repeat=data_count):
                    values = dict(zip(selects, select_values))
                    values.update(zip(data, data_values))
                    if cell.function.evaluate(values) != values[candidate]:
                        follows = False
                        break
                if follows:
                    picks.append(candidate)
            if len(picks) != 1:
                break
            chosen.add(picks[0])
        else:
            if len(chosen) == data_count:
                return True
    return False


def classify(cells):
    reasons = {cell.name: [] for cell in cells}

    for cell in cells:
        if cell.three_state:
            reasons[cell.name].append("three_state")
        if cell.bus_keeper:
            reasons[cell.name].append("bus_keeper")
        if cell.latch and not cell.clock_gate:
            reasons[cell.name].append("latch")
        if is_mux(cell, 4):
            reasons[cell.name].append("four_input_mux")
        elif cell.combinational and len(cell.inputs) == 4:
            reasons[cell.name].append("four_input_gate")

    gates = [cell for cell in cells if cell.combinational and len(cell.inputs) >= 2 and cell.drive]
    for cell in gates:
        if cell.drive != 1:
            continue
        larger = [other for other in gates if other.family == cell.family and other.drive > 1
                  and sorted(other.inputs) == sorted(cell.inputs) and other.table() == cell.table()]
        if larger:
            reasons[cell.name].append("drive_one")

    delays = [cell for cell in cells if cell.is_delay()]
    buffers = [cell for cell in cells if cell.is_buffer_function() and not cell.is_delay()]
    inverters = [cell for cell in cells if cell.is_inverter_function()]
    for kind, group in (("largest_buffer", buffers), ("largest_inverter", inverters)):
        if len(group) > 1:
            largest = max(group, key=lambda cell: (cell.drive or 0, cell.area))
            reasons[largest.name].append(kind)
    if delays:
        shortest = min(delays, key=lambda cell: cell.mean_delay())
        for cell in delays:
            if cell is not shortest:
                reasons[cell.name].append("delay")

    return reasons, delays


def library_dont_use(name, groups):
    return any(group.name == name and group.get("dont_use") == "true" for group in groups)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", default=DEFAULT_LIBERTY, help="standard-cell Liberty of the kit")
    parser.add_argument("approved", help="output: approved cells, one a line")
    parser.add_argument("dont_use", help="output: removed cells, one a line")
    arguments = parser.parse_args()

    try:
        library = liberty.parse(arguments.liberty)
    except (OSError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    groups = library.children("cell")
    if not groups:
        print(f"error: {arguments.liberty}: no cells", file=sys.stderr)
        return 1
    cells = [Cell(group) for group in groups]
    reasons, delays = classify(cells)

    removed = sorted(name for name, rules in reasons.items() if rules)
    approved = sorted(name for name, rules in reasons.items() if not rules)

    print(f"library {library.name}: {len(cells)} cells, {len(approved)} approved, {len(removed)} removed")
    for name in removed:
        print(f"removed {name:28s} {'; '.join(RULES[rule] for rule in reasons[name])}")
    for cell in sorted(delays, key=lambda cell: cell.mean_delay()):
        state = "removed" if reasons[cell.name] else "kept"
        print(f"delay   {cell.name:28s} mean {cell.mean_delay():.3f} ns, {state}")
    physical = sorted(cell.name for cell in cells if cell.physical_only)
    print(f"physical-only cells kept for the layout flow: {' '.join(physical)}")
    wide = sorted(cell.name for cell in cells if cell.combinational and len(cell.inputs) > 4
                  and not reasons[cell.name])
    if wide:
        print(f"gates of more than four inputs kept: {' '.join(wide)}")
    barred = sorted(name for name in approved if library_dont_use(name, groups))
    print(f"approved but barred by the library itself: {' '.join(barred)}")

    for path, names in ((arguments.approved, approved), (arguments.dont_use, removed)):
        directory = os.path.dirname(path)
        if directory:
            os.makedirs(directory, exist_ok=True)
        with open(path + ".tmp", "w") as handle:
            handle.writelines(name + "\n" for name in names)
        os.replace(path + ".tmp", path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
