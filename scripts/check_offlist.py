#!/usr/bin/env python3
"""Fail on every instance of a netlist or DEF whose master is not on the approved cell list."""

import argparse
import collections
import fnmatch
import gzip
import re
import sys

# kit SRAM macros are not standard cells and are not judged by the cell list
DEFAULT_ALLOWED = ["RM_IHPSG13_*"]

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d[\d']*[A-Za-z0-9_']*|\"[^\"]*\"|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "tri0", "tri1", "wand", "wor",
                "supply0", "supply1", "assign", "parameter", "localparam", "defparam", "integer",
                "genvar", "specparam", "logic", "real", "time"}


class InputError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror or error}")
    if not text.strip():
        raise InputError(f"{path}: empty file")
    return text


def verilog_instances(path, text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    tokens = [token.rstrip() for token in VERILOG_TOKEN.findall(text)]

    modules = set()
    instances = []
    position = 0
    module = None

    def skip_statement(start):
        depth = 0
        index = start
        while index < len(tokens):
            token = tokens[index]
            if token in "([{":
                depth += 1
            elif token in ")]}":
                depth -= 1
            elif token == ";" and depth == 0:
                return index + 1
            index += 1
        raise InputError(f"{path}: statement not closed in module {module}")

    while position < len(tokens):
        token = tokens[position]
        if module is None:
            if token not in ("module", "macromodule"):
                raise InputError(f"{path}: expected a module, found '{token}'")
            if position + 1 >= len(tokens):
                raise InputError(f"{path}: module without a name")
            module = tokens[position + 1].lstrip("\\")
            modules.add(module)
            position = skip_statement(position + 2)
            continue
        if token == "endmodule":
            module = None
            position += 1
            continue
        if token in DECLARATIONS or not re.match(r"\\|[A-Za-z_]", token):
            position = skip_statement(position)
            continue
        master = token.lstrip("\\")
        end = skip_statement(position)
        body = tokens[position + 1:end - 1]
        if body[:1] == ["#"]:
            depth = 0
            for index, item in enumerate(body[1:], start=1):
                depth += item == "("
                depth -= item == ")"
                if depth == 0:
                    body = body[index + 1:]
                    break
        depth = 0
        expect_name = True
        for item in body:
            if depth == 0 and expect_name and re.match(r"\\|[A-Za-z_]", item):
                instances.append((module, item.lstrip("\\"), master))
                expect_name = False
            elif item == "(":
                depth += 1
            elif item == ")":
                depth -= 1
            elif item == "," and depth == 0:
                expect_name = True
        position = end
    if module is not None:
        raise InputError(f"{path}: module {module} has no endmodule")
    if not modules:
        raise InputError(f"{path}: no module found")
    return modules, instances


def def_instances(path, text):
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, flags=re.S | re.M)
    if not match:
        raise InputError(f"{path}: no COMPONENTS section")
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, flags=re.M)
    top = design.group(1) if design else "-"
    instances = []
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise InputError(f"{path}: cannot read component '{statement.strip()[:60]}'")
        instances.append((top, words[1], words[2]))
    if len(instances) != int(match.group(1)):
        raise InputError(f"{path}: COMPONENTS says {match.group(1)}, found {len(instances)}")
    return set(), instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--approved", required=True, help="approved cell list, one cell a line")
    parser.add_argument("--allow", action="append", default=[],
                        help="master pattern allowed beside the list (default: the kit's SRAM macros)")
    parser.add_argument("design", nargs="+", help="gate-level Verilog or DEF, plain or .gz")
    arguments = parser.parse_args()
    allowed = arguments.allow or DEFAULT_ALLOWED

    try:
        approved = {line.split("#")[0].strip() for line in read_text(arguments.approved).splitlines()}
        approved.discard("")
        if not approved:
            raise InputError(f"{arguments.approved}: no cell listed")
        failures = 0
        for path in arguments.design:
            text = read_text(path)
            is_def = re.search(r"\.def(\.gz)?$", path) or re.match(r"\s*(#[^\n]*\n\s*)*(VERSION|DESIGN)\b", text)
            modules, instances = def_instances(path, text) if is_def else verilog_instances(path, text)
            cells = [item for item in instances if item[2] not in modules]
            if not cells:
                raise InputError(f"{path}: no cell instance found")
            offlist = [item for item in cells if item[2] not in approved
                       and not any(fnmatch.fnmatchcase(item[2], pattern) for pattern in allowed)]
            macros = sum(1 for item in cells if item[2] not in approved)
            for module, name, master in offlist:
                print(f"off-list {path}: {module}/{name} is {master}")
            counts = collections.Counter(master for _, _, master in offlist)
            summary = ", ".join(f"{master} {count}" for master, count in sorted(counts.items()))
            print(f"{path}: {len(cells)} instances, {macros - len(offlist)} allowed macros, "
                  f"{len(offlist)} off-list" + (f" ({summary})" if summary else ""))
            failures += len(offlist)
    except InputError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    if failures:
        print(f"FAIL: {failures} off-list instance(s)")
        return 1
    print("PASS: no off-list instance")
    return 0


if __name__ == "__main__":
    sys.exit(main())
