#!/usr/bin/env python3
"""Standard cells, flops, clock gates and macros of a synthesized netlist, by unit of the top."""

import argparse
import csv
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ?_]+|'[01xXzZ]|\d+)
  | (?P<symbol>[()\[\]{},;:.=#+\-~!&|^?<>*/%])
""", re.X | re.S)

SKIPPED = ("space", "comment", "attribute", "directive")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "wand", "wor", "supply0", "supply1", "reg", "logic"}
KEYWORDS = {"module", "endmodule", "assign", "always", "always_ff", "always_comb", "initial", "parameter",
            "localparam", "defparam", "generate", "endgenerate", "specify", "function", "task", "begin", "end",
            "if", "else", "case", "for", "genvar", "integer", "real", "primitive"} | DECLARATIONS
GENERATED = re.compile(r"^_\d+_$")
KINDS = ("cells", "flops", "clock_gates", "macros")


class NetlistError(Exception):
    pass


def library_cells(paths):
    """Kind of every cell of the Liberty files: macro, clock gate, flop or plain cell."""
    kinds = {}
    for path in paths:
        try:
            library = liberty.parse(path)
        except (OSError, ValueError) as error:
            raise NetlistError(f"cannot read Liberty {path}: {getattr(error, 'strerror', None) or error}")
        for cell in library.children("cell"):
            if cell.children("memory") or cell.get("is_macro_cell") == "true":
                kind = "macro"
            elif cell.get("clock_gating_integrated_cell") is not None:
                kind = "clock gate"
            elif cell.children("ff") or cell.children("ff_bank"):
                kind = "flop"
            else:
                kind = "cell"
            kinds[cell.name] = kind
    if not kinds:
        raise NetlistError("the Liberty files hold no cell")
    return kinds


def tokens(path):
    try:
        with open(path, errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"cannot read netlist {path}: {error.strerror}")
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20].splitlines()[0]}'")
        kind = match.lastgroup
        value = match.group(0)
        if kind not in SKIPPED:
            yield kind, value, line
        line += value.count("\n")
        position = match.end()


def closing(statement, start, path):
    """Index of the parenthesis that closes the one at start."""
    depth = 0
    for index in range(start, len(statement)):
        value = statement[index][1]
        if value == "(":
            depth += 1
        elif value == ")":
            depth -= 1
            if depth == 0:
                return index
    raise NetlistError(f"{path}:{statement[start][2]}: parenthesis not closed")


def instances_of(statement, path):
    """(master, instance, line) of each instance in a cell statement."""
    master = statement[0][1]
    line = statement[0][2]
    index = 1
    if index < len(statement) and statement[index][1] == "#":
        if index + 1 >= len(statement) or statement[index + 1][1] != "(":
            raise NetlistError(f"{path}:{line}: cannot read the parameters of {master}")
        index = closing(statement, index + 1, path) + 1
    found = []
    while True:
        if index >= len(statement) or statement[index][0] not in ("name", "escaped"):
            raise NetlistError(f"{path}:{line}: cannot read the instance of {master}")
        name = statement[index][1].lstrip("\\")
        index += 1
        if index < len(statement) and statement[index][1] == "[":
            while index < len(statement) and statement[index][1] != "]":
                index += 1
            index += 1
        if index >= len(statement) or statement[index][1] != "(":
            raise NetlistError(f"{path}:{line}: instance {name} of {master} has no connection list")
        index = closing(statement, index, path) + 1
        found.append((master, name, line))
        if index == len(statement):
            return found
        if statement[index][1] != ",":
            raise NetlistError(f"{path}:{statement[index][2]}: cannot read '{statement[index][1]}' "
                               f"after instance {name}")
        index += 1


def read_netlist(path):
    """Instances of every module, in the order of the file."""
    modules = {}
    stream = tokens(path)
    current = None
    statement = []
    for kind, value, line in stream:
        if current is None:
            if value != "module":
                raise NetlistError(f"{path}:{line}: '{value}' outside a module")
            header = next(stream, None)
            if header is None or header[0] not in ("name", "escaped"):
                raise NetlistError(f"{path}:{line}: module without a name")
            current = header[1].lstrip("\\")
            if current in modules:
                raise NetlistError(f"{path}:{line}: module {current} written twice")
            modules[current] = []
            statement = [("name", "module", line)]
            continue
        if value == "endmodule" and not statement:
            current = None
            continue
        if value in ("module", "endmodule"):
            raise NetlistError(f"{path}:{statement[0][2] if statement else line}: statement not closed by ';'")
        if value != ";":
            statement.append((kind, value, line))
            continue

        # one statement
        first_kind, first, first_line = statement[0]
        if first == "module" or first in DECLARATIONS or first == "assign":
            pass
        elif first_kind in ("name", "escaped") and first not in KEYWORDS:
            modules[current].extend(instances_of(statement, path))
        else:
            raise NetlistError(f"{path}:{first_line}: cannot read a statement that begins with '{first}'")
        statement = []
    if current is not None:
        raise NetlistError(f"{path}: module {current} has no endmodule")
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def find_top(modules, top):
    if top:
        if top not in modules:
            raise NetlistError(f"module {top} is not in the netlist")
        return top
    used = {master for instances in modules.values() for master, _, _ in instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"cannot tell the top among {', '.join(tops) or 'no module'}; give --top")
    return tops[0]


def count(path, modules, top, kinds, separator):
    units = {}
    own = Counter()
    generated = Counter()

    def add(counts, master, name, line):
        kind = kinds.get(master)
        if kind is None:
            raise NetlistError(f"{path}:{line}: cell {master} of {name} is in no Liberty file")
        if kind == "macro":
            counts["macros"] += 1
            return
        counts["cells"] += 1
        if kind == "flop":
            counts["flops"] += 1
        elif kind == "clock gate":
            counts["clock_gates"] += 1

    def walk(module, counts, stack):
        if module in stack:
            raise NetlistError(f"module {module} instantiates itself")
        for master, name, line in modules[module]:
            if master in modules:
                walk(master, counts, stack + [module])
            else:
                add(counts, master, name, line)
                if GENERATED.match(name):
                    generated["unit"] += 1

    for master, name, line in modules[top]:
        unit = name.split(separator)[0] if separator in name else None
        if unit is None and master in modules:
            unit = name
        if unit is None:
            counts = own
            if GENERATED.match(name):
                generated["top"] += 1
        else:
            counts = units.setdefault(unit, Counter())
            if GENERATED.match(name.split(separator)[-1]):
                generated["unit"] += 1
        if master in modules:
            walk(master, counts, [top])
        else:
            add(counts, master, name, line)
    return units, own, generated


def write_table(rows):
    width = max(len(label) for label, _ in rows)
    print(f"{'unit':{width}s} {'cells':>8s} {'flops':>8s} {'clock gates':>12s} {'macros':>7s}")
    for label, counts in rows:
        print(f"{label:{width}s} {counts['cells']:8d} {counts['flops']:8d} "
              f"{counts['clock_gates']:12d} {counts['macros']:7d}")


def write_csv(path, rows):
    with open(path + ".tmp", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(("unit",) + KINDS)
        for label, counts in rows:
            writer.writerow([label] + [counts[kind] for kind in KINDS])
    os.replace(path + ".tmp", path)


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog="The cells column counts every standard cell, "
                                     "flops, clock gates, tie cells and buffers included. Macros are counted apart.")
    parser.add_argument("netlist", help="synthesized Verilog netlist")
    parser.add_argument("--liberty", action="append", required=True,
                        help="Liberty of the standard cells and of each macro, once a file")
    parser.add_argument("--top", help="top module (default: the one module that no other instantiates)")
    parser.add_argument("--separator", default=".", help="joins the levels of flattened names (default: .)")
    parser.add_argument("--csv", help="also write the table to this CSV file")
    arguments = parser.parse_args()

    try:
        kinds = library_cells(arguments.liberty)
        modules = read_netlist(arguments.netlist)
        top = find_top(modules, arguments.top)
        units, own, generated = count(arguments.netlist, modules, top, kinds, arguments.separator)
    except NetlistError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    # units, the top's own cells and the sum
    total = Counter()
    for counts in list(units.values()) + [own]:
        total.update(counts)
    rows = [(unit, units[unit]) for unit in sorted(units)]
    rows.append((f"{top} (own)", own))
    rows.append(("total", total))
    write_table(rows)
    print(f"instances, macros included: {total['cells'] + total['macros']}")

    # a netlist flattened without unit paths leaves every generated cell at the top, among its own logic
    if generated["top"] and not generated["unit"]:
        print(f"note: {generated['top']} generated cell names carry no unit path, so the units show only "
              f"their named cells and the top's row holds the rest")

    if arguments.csv:
        try:
            write_csv(arguments.csv, rows)
        except OSError as error:
            print(f"error: cannot write {arguments.csv}: {error.strerror}", file=sys.stderr)
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
