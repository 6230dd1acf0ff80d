#!/usr/bin/env python3
"""Writes a testbench monitor that counts, for each register vector of the netlist, the clk_core cycles in which
it takes a new value in an RTL run."""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_graph  # noqa: E402
import unit_counts  # noqa: E402

SUFFIX = re.compile(r"\$.*$")
LAST_INDEX = re.compile(r"^(.*)\[(\d+)\]$")


def register_name(instance):
    """RTL name of a flop instance: 'u_x.data[3]$_DFF_P_' gives 'u_x.data[3]'."""
    return SUFFIX.sub("", instance)


def group_of(name):
    """Vector and bit of a register bit: the last index is the bit, if there is one."""
    match = LAST_INDEX.match(name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def register_groups(netlist, kinds, prefix):
    """{group: [(bit, instance)]} of every flop whose name lies in a unit."""
    groups = defaultdict(list)
    for instance, (master, _) in netlist.instances.items():
        if kinds.get(master) != "flop":
            continue
        name = register_name(instance)
        if not name.startswith(prefix) or not name[len(prefix):].startswith("u_"):
            continue
        group, bit = group_of(name)
        groups[group].append((bit, instance))
    for members in groups.values():
        members.sort(key=lambda member: -1 if member[0] is None else member[0], reverse=True)
    return dict(sorted(groups.items()))


def unit_of(group, prefix):
    return group[len(prefix):].split(".")[0]


def write_monitor(path, groups, scope, clock, prefix, source):
    units = sorted({unit_of(group, prefix) for group in groups})
    lines = [f"// written by scripts/load_monitor.py from {source}", "",
             "module register_load_monitor;", ""]
    for index, (group, members) in enumerate(groups.items()):
        references = ", ".join(f"{scope}.{register_name(instance)}" for _, instance in members)
        lines.append(f"  wire [{len(members) - 1}:0] value_{index} = {{{references}}};")
        lines.append(f"  logic [{len(members) - 1}:0] last_{index};")
    lines += ["", f"  longint unsigned loads [{len(groups)}];", f"  longint unsigned unit_loads [{len(units)}];",
              f"  bit [{len(units) - 1}:0] active;", "  longint unsigned cycles;", "",
              "  initial begin", "    cycles = 0;", "    foreach (loads[index]) loads[index] = 0;",
              "    foreach (unit_loads[index]) unit_loads[index] = 0;", "  end", "",
              f"  always @(posedge {clock}) begin", "    cycles++;", "    active = '0;"]
    for index, group in enumerate(groups):
        lines.append(f"    if (value_{index} !== last_{index}) begin")
        lines.append(f"      loads[{index}]++;")
        lines.append(f"      active[{units.index(unit_of(group, prefix))}] = 1'b1;")
        lines.append("    end")
        lines.append(f"    last_{index} = value_{index};")
    lines += ["    foreach (unit_loads[index]) if (active[index]) unit_loads[index]++;", "  end", "",
              "  final begin", '    $display("LOAD cycles %0d", cycles);']
    for index, (group, members) in enumerate(groups.items()):
        lines.append(f'    $display("LOAD {group} {len(members)} %0d", loads[{index}]);')
    for index, unit in enumerate(units):
        lines.append(f'    $display("UNIT {unit} %0d", unit_loads[{index}]);')
    lines += ["  end", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat netlist whose flop names give the register vectors")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of every cell and macro")
    parser.add_argument("--prefix", default="", help="path of the core inside the top, such as 'u_fdpch.'")
    parser.add_argument("--scope", default="fdpch_tb.dut", help="the design's instance in the testbench")
    parser.add_argument("--clock", default="fdpch_tb.clk_core")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    try:
        kinds = unit_counts.library_cells(arguments.liberty)
        directions = netlist_graph.pin_directions(arguments.liberty)
        netlist = netlist_graph.Netlist(arguments.netlist, directions)
    except (netlist_graph.NetlistError, unit_counts.NetlistError, OSError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    groups = register_groups(netlist, kinds, arguments.prefix)
    if not groups:
        print(f"error: no flop of {arguments.netlist} lies in a unit", file=sys.stderr)
        return 1
    write_monitor(arguments.output, groups, arguments.scope, arguments.clock, arguments.prefix, arguments.netlist)
    flops = sum(len(members) for members in groups.values())
    print(f"{len(groups)} register vectors, {flops} flops, in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
