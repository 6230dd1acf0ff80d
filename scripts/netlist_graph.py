"""Connectivity of a flat gate-level netlist: instances, pins, nets, drivers and loads."""

import re
from collections import defaultdict
from pathlib import Path

import liberty

ESCAPED = re.compile(r"\\(\S+)\s")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
RANGE = re.compile(r"\[(\d+):(\d+)\]")


class NetlistError(Exception):
    pass


def plain(name):
    """An escaped identifier without its backslash and closing space."""
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def _net_list(text):
    """Nets of a connection, most significant bit first for a concatenation."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        return [plain(part) for part in _split_concatenation(text[1:-1])]
    return [plain(text)]


def _split_concatenation(text):
    parts = []
    for match in re.finditer(r"\\\S+\s|[^,\s]+", text):
        parts.append(match.group(0))
    return parts


def _declared(words):
    """Names of a declaration such as 'input [7:0] a, b'."""
    text = " ".join(words)
    width = RANGE.search(text)
    text = RANGE.sub(" ", text)
    names = [plain(name) for name in re.findall(r"\\\S+\s|[^,\s]+", text + " ")]
    if not width:
        return names
    high, low = int(width.group(1)), int(width.group(2))
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for name in names for bit in range(high, low + step, step)]


def pin_directions(paths):
    """{cell: {pin or bus: direction}} from Liberty files."""
    directions = {}
    for path in paths:
        library = liberty.parse(path)
        for cell in library.children("cell"):
            pins = directions.setdefault(cell.name, {})
            for group in cell.children("pin") + cell.children("bus"):
                direction = group.get("direction")
                if direction:
                    pins[group.name] = direction
                for member in group.children("pin"):
                    pins.setdefault(member.name, direction or member.get("direction"))
    return directions


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        self._read(directions)

    def _read(self, directions):
        text = Path(self.path).read_text(errors="replace")
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
        body = re.search(r"\bmodule\b(.*?)\bendmodule\b", text, re.S)
        if not body:
            raise NetlistError(f"{self.path}: no module")
        if re.search(r"\bmodule\b", text[body.end():]):
            raise NetlistError(f"{self.path}: more than one module; a flat netlist is expected")
        aliases = {}
        statements = body.group(1).split(";")
        for statement in statements[1:]:
            words = statement.split()
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                for name in _declared(words[1:]):
                    self.ports[name] = words[0]
                continue
            if words[0] in ("wire", "supply0", "supply1", "tri"):
                continue
            if words[0] == "assign":
                target, source = statement.split("assign", 1)[1].split("=", 1)
                aliases[plain(target)] = plain(source)
                continue
            head = re.match(r"\s*(\S+)\s+(\\\S+\s|[^\s(]+)\s*\((.*)\)\s*$", statement, re.S)
            if not head:
                raise NetlistError(f"{self.path}: cannot read '{' '.join(words)[:80]}'")
            master, name, connections = head.group(1), plain(head.group(2)), head.group(3)
            pins = {}
            for pin, net in PIN.findall(connections):
                nets = _net_list(net)
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for index, one in enumerate(nets):
                        pins[f"{pin}[{len(nets) - 1 - index}]"] = one
            self.instances[name] = (master, pins)

        # the module's own ports are nets too: inputs drive, outputs load
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("port", port)
        for target, source in aliases.items():
            if self.ports.get(target) == "output":
                self.loads[source].append(("port", target))
        for port, direction in self.ports.items():
            if direction == "output" and port not in aliases:
                self.loads[port].append(("port", port))

        unknown = set()
        for name, (master, pins) in self.instances.items():
            cell = directions.get(master)
            if cell is None:
                unknown.add(master)
                continue
            for pin, net in pins.items():
                if not net or net.startswith(("1'b", "1'h")):
                    continue
                direction = cell.get(pin) or cell.get(pin.split("[")[0])
                if direction == "output":
                    self.drivers[net] = (name, pin)
                    self.outputs[name].append(net)
                elif direction in ("input", "inout"):
                    self.loads[net].append((name, pin))
                    self.inputs[name].append(net)
        if unknown:
            raise NetlistError(f"{self.path}: no Liberty for {', '.join(sorted(unknown)[:5])}")

    def master(self, name):
        return self.instances[name][0]

    def net_of(self, name, pin):
        return self.instances[name][1].get(pin)
