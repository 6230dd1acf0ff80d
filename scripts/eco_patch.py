#!/usr/bin/env python3
"""Finds the logic that a new synthesis adds or changes against the routed base netlist and writes it
as Tcl data for the layout change: python3 scripts/eco_patch.py BASE.v NEW.v OUT.tcl --lef LEF --liberty LIB"""

import argparse
import collections
import fnmatch
import functools
import hashlib
import re
import sys
from pathlib import Path

import numpy

import liberty
from liberty import Function
from scan_chains import CONNECTION, INSTANCE, net_name, read_directions

PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;", re.M)
BUFFER = re.compile(r"^sg13g2_buf_")


class Leaves:
    """Random bits for the leaves, the same in both netlists. In a share of its patterns each word takes a
    small value or its complement, so that compares of a word with a constant or with another word are met."""

    def __init__(self, bits, held):
        self.bits = bits
        self.held = held
        self.words = {}
        self.lowest = {}

    @staticmethod
    def split(key):
        match = re.fullmatch(r"(.*?)\[(\d+)\](.*)", key)
        return (match.group(1) + match.group(3), int(match.group(2))) if match else (key, 0)

    def note(self, key):
        word, index = self.split(key)
        self.lowest[word] = min(index, self.lowest.get(word, index))

    def value(self, key):
        word, index = self.split(key)
        index -= self.lowest.get(word, 0)
        if word not in self.words:
            seed = int.from_bytes(hashlib.sha256(word.encode()).digest()[:8], "little")
            generator = numpy.random.default_rng(seed)
            self.words[word] = (generator.integers(0, 8, self.bits), generator.integers(0, 16, self.bits))
        classes, small = self.words[word]
        seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
        bits = numpy.random.default_rng(seed).integers(0, 2, self.bits)
        small = (small >> min(index, 8)) & 1
        bits = numpy.where(classes < 3, small, numpy.where(classes == 3, 1 - small, bits))
        return int.from_bytes(numpy.packbits(bits.astype(numpy.uint8), bitorder="little").tobytes(), "little")


def compile_function(text, mask):
    """A Liberty function as a Python function of bit-parallel input values."""
    function = Function(text)

    def expression(node):
        kind = node[0]
        if kind == "const":
            return str(mask if node[1] else 0)
        if kind == "var":
            return f"v[{node[1]!r}]"
        if kind == "not":
            return f"({mask} ^ {expression(node[1])})"
        operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
        return "(" + operator.join(expression(term) for term in node[1]) + ")"

    return eval("lambda v: " + expression(function._tree))


def read_functions(paths, mask):
    """Output functions of every combinational cell; cells with a state or without a function are leaves."""
    functions = {}
    for path in paths:
        for cell in liberty.parse(path).children("cell"):
            if cell.children("ff") or cell.children("latch") or cell.children("statetable"):
                continue
            outputs = {}
            for pin in cell.children("pin"):
                if pin.get("direction", "").strip('"') == "output":
                    text = pin.get("function")
                    if text is None:
                        outputs = None
                        break
                    outputs[pin.name] = compile_function(text.strip('"'), mask)
            if outputs:
                functions[cell.name] = outputs
    return functions


def function_of(master):
    """A cell's function, without its drive and with a scan flop taken as its plain twin."""
    return re.sub(r"^sg13g2_sdf", "sg13g2_df", master.rsplit("_", 1)[0])


class Netlist:
    def __init__(self, path, directions, functions, leaves):
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.inputs = set()
        self.outputs = set()
        for kind, high, low, name in PORT.findall(text):
            names = [name] if not high else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
            (self.inputs if kind == "input" else self.outputs).update(names)
        self.cells = {}
        self.driver = {}
        for master, name, body in INSTANCE.findall(text):
            if master in {"module", "input", "output", "wire"}:
                continue
            if master not in directions:
                raise SystemExit(f"{path}: no LEF direction for {master}")
            name = net_name(name)
            pins = {}
            for pin, net in CONNECTION.findall(body):
                if net:
                    pins[pin] = net_name(net)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if directions[master].get(pin) == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"{path}: {net} has two drivers")
                    self.driver[net] = (name, pin)
        self.directions = directions
        self.functions = functions
        self.leaves = leaves
        for net in self.inputs:
            leaves.note("port " + net)
        for net, (cell, pin) in self.driver.items():
            if self.is_leaf(cell):
                leaves.note(f"leaf {cell} {pin}")
        self.values = {}

    def is_leaf(self, name):
        return self.cells[name][0] not in self.functions

    def inputs_of(self, name):
        master, pins = self.cells[name]
        return sorted((pin, net) for pin, net in pins.items()
                      if self.directions[master].get(pin) != "OUTPUT")

    def root(self, net):
        """The net ahead of any buffers."""
        while net in self.driver:
            cell, _ = self.driver[net]
            master, pins = self.cells[cell]
            if not BUFFER.match(master):
                break
            net = pins["A"]
        return net

    def value(self, net):
        """The net's bits over the random leaf values: ports, and outputs of registers, clock gates and macros."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in self.inputs:
                held = self.leaves.held.get(current)
                self.values[current] = self.leaves.value("port " + current) if held is None else held
            elif current not in self.driver:
                self.values[current] = self.leaves.value("open " + current)
            else:
                cell, pin = self.driver[current]
                master, pins = self.cells[cell]
                if self.is_leaf(cell):
                    self.values[current] = self.leaves.value(f"leaf {cell} {pin}")
                else:
                    pending = [input_net for _, input_net in self.inputs_of(cell) if input_net not in self.values]
                    if pending:
                        stack.extend(pending)
                        continue
                    inputs = {input_pin: self.values[input_net] for input_pin, input_net in self.inputs_of(cell)}
                    self.values[current] = self.functions[master][pin](inputs)
            stack.pop()
        return self.values[net]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("new")
    parser.add_argument("out")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="an input held at 0 or 1, such as the scan enable of a scan-inserted base")
    parser.add_argument("--ignore-output", action="append", default=[], metavar="PATTERN",
                        help="outputs that only the base drives, such as scan outputs")
    parser.add_argument("--dont-cares", action="store_true",
                        help="also take base nets that agree with a new net wherever a register input depends on it")
    parser.add_argument("--bits", type=int, default=8192)
    parser.add_argument("--max-cells", type=int, default=300)
    args = parser.parse_args()

    mask = (1 << args.bits) - 1
    directions = read_directions(args.lef)
    functions = read_functions(args.liberty, mask)
    held = {}
    for item in args.hold:
        port, level = item.split("=")
        held[port] = mask if level == "1" else 0
    leaves = Leaves(args.bits, held)
    base = Netlist(args.base, directions, functions, leaves)
    new = Netlist(args.new, directions, functions, leaves)

    # A net is taken from the base only where its value shows both levels often enough, so that a rare
    # term (an address compare, say) is never mistaken for a constant or for another rare term.
    rare = args.bits // 64

    def usable(value):
        ones = bin(value).count("1")
        return rare <= ones <= args.bits - rare

    # every net of the base by its value, the net ahead of its buffers first
    base_by_value = {}
    for net in sorted(set(base.driver) | base.inputs):
        value = base.value(net)
        root = base.root(net)
        if value not in base_by_value or root == net:
            base_by_value[value] = root

    def base_source(value):
        net = base_by_value[value]
        if net in base.inputs:
            return ("port", net)
        return ("net", "{" + net + "}")

    # leaves of the new netlist whose inputs differ from the base, and new leaves
    new_leaves = []
    changed_pins = []
    for name in sorted(new.cells):
        if not new.is_leaf(name):
            continue
        if name not in base.cells:
            new_leaves.append(name)
            continue
        if function_of(base.cells[name][0]) != function_of(new.cells[name][0]):
            raise SystemExit(f"{name} changed its function, which the change does not handle")
        base_inputs = dict(base.inputs_of(name))
        for pin, net in new.inputs_of(name):
            if pin not in base_inputs or new.value(net) != base.value(base_inputs[pin]):
                changed_pins.append((name, pin, net))
    for port in sorted(new.outputs):
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in args.ignore_output):
            continue
        if new.value(port) != base.value(port):
            raise SystemExit(f"output {port} changed, which the change does not handle")

    # The new logic: cells behind new nets, back to nets whose value the base also has, nearest to the
    # registers first. Where no base net has a net's whole value, one that agrees wherever a register input
    # depends on the net will do (its observability don't-cares), so that the change keeps base logic that
    # the new synthesis merged with the new terms.
    roots = [net for name in new_leaves for _, net in new.inputs_of(name)]
    roots += [net for _, _, net in changed_pins]
    roots = list(dict.fromkeys(new.root(net) for net in roots))
    needed = {}
    order = []
    cut = {}
    replaced = {}
    base_values = sorted((value, net) for value, net in base_by_value.items() if usable(value))

    def evaluate(flipped):
        values = dict(replaced)
        if flipped is not None:
            values[flipped] = mask ^ values.get(flipped, new.value(flipped))
        for cell in reversed(order):
            master, pins = new.cells[cell]
            if new.is_leaf(cell):
                continue
            inputs = {pin: values.get(new.root(net), new.value(new.root(net))) for pin, net in new.inputs_of(cell)}
            for pin, net in pins.items():
                if directions[master].get(pin) == "OUTPUT" and net in needed:
                    values[net] = new.functions[master][pin](inputs)
        return [values.get(root, new.value(root)) for root in roots]

    def observed(net):
        return functools.reduce(lambda a, b: a | b, (x ^ y for x, y in zip(evaluate(None), evaluate(net))), 0)

    queue = collections.deque(roots)
    while queue:
        net = new.root(queue.popleft())
        if net in needed or net in cut:
            continue
        value = new.value(net)
        if value in base_by_value and usable(value):
            cut[net] = base_source(value)
            continue
        if args.dont_cares and net not in roots and net in new.driver and not new.is_leaf(new.driver[net][0]):
            care = observed(net)
            if bin(care & value).count("1") >= rare // 8 and bin(care & ~value & mask).count("1") >= rare // 8:
                match = next((base for base_value, base in base_values if not (base_value ^ value) & care), None)
                if match is not None:
                    cut[net] = base_source(base.value(match))
                    replaced[net] = base.value(match)
                    continue
        if net not in new.driver:
            raise SystemExit(f"{net} is new but has no driver")
        cell, _ = new.driver[net]
        needed[net] = cell
        order.append(cell)
        if not new.is_leaf(cell):
            queue.extend(input_net for _, input_net in new.inputs_of(cell))

    cells = sorted(set(needed.values()) - set(new_leaves))
    total = len(cells) + len(new_leaves)
    print(f"eco patch: {len(new_leaves)} new registers, {len(cells)} new logic cells, "
          f"{len(changed_pins)} changed register pins, {len(cut)} nets taken from the base")
    for name, pin, net in changed_pins:
        print(f"changed: {name}/{pin}")
    for net, source in sorted(cut.items()):
        print(f"cut: {net} = base {' '.join(source)}")
    if total > args.max_cells:
        raise SystemExit(f"{total} cells to add, more than {args.max_cells}: the synthesis moved beyond the change")

    def reference(net):
        net = new.root(net)
        if net in cut:
            return "{" + " ".join(cut[net]) + "}"
        return "{new {" + net + "}}"

    def entry(name):
        master, pins = new.cells[name]
        connections = " ".join(f"{pin} {reference(net)}" for pin, net in new.inputs_of(name))
        outputs = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(pins.items())
                           if directions[master].get(pin) == "OUTPUT" and net in needed)
        return f"  {{{{{name}}} {master} {{{connections}}} {{{outputs}}}}}"

    lines = [f"# written by scripts/eco_patch.py from {args.base} and {args.new}"]
    lines.append("set eco_registers {")
    lines += [entry(name) for name in new_leaves]
    lines.append("}")
    lines.append("set eco_cells {")
    lines += [entry(name) for name in cells]
    lines.append("}")
    lines.append("set eco_changed_pins {")
    lines += [f"  {{{{{name}}} {pin} {reference(net)}}}" for name, pin, net in changed_pins]
    lines.append("}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
