#!/usr/bin/env python3
"""Traces every scan chain of a flat gate-level netlist back from scan_out[i] and writes the
simulator's plusargs with each chain's length."""

import argparse
import re
import sys
from pathlib import Path

IDENTIFIER = r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+\])?"
INSTANCE = re.compile(rf"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+({IDENTIFIER})\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(rf"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*({IDENTIFIER}|\d+'[bh][0-9a-fA-FxXzZ]+)?\s*\)")
ASSIGN = re.compile(rf"^\s*assign\s+({IDENTIFIER})\s*=\s*({IDENTIFIER}|\d+'[bh][0-9a-fA-FxXzZ]+)\s*;", re.M)
OUTPUT_PORT = re.compile(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
SPARE_PREFIX = "spare_"
TIE_CELLS = {"sg13g2_tielo", "sg13g2_tiehi"}
CONSTANTS = {"1'b0", "1'b1"}


class TraceError(Exception):
    pass


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:]
    return re.sub(r"\s+", "", text)


def read_directions(paths):
    directions = {}
    for path in paths:
        master = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) < 2:
                continue
            if words[0] == "MACRO":
                master = words[1]
                directions[master] = {}
            elif master and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[0] == "DIRECTION":
                directions[master][pin] = words[1]
            elif master and words[0] == "END" and words[1] == pin:
                pin = None
            elif master and words[0] == "END" and words[1] == master:
                master = None
    if not directions:
        raise TraceError("no cell directions found in the LEF files")
    return directions


def read_netlist(path, directions):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        raise TraceError(f"{path}: expected one flat module")

    drivers = {}
    loads = {}
    instances = {}
    for master, name, body in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        if master not in directions:
            raise TraceError(f"{path}: no LEF for master {master} of {net_name(name)}")
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body) if net}
        name = net_name(name)
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT":
                if net in drivers:
                    raise TraceError(f"net {net} has two drivers")
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append(f"{name} {pin}")

    aliases = {}
    for left, right in ASSIGN.findall(text):
        aliases[net_name(left)] = net_name(right)
        loads.setdefault(net_name(right), []).append(net_name(left))
    for high, low, names in OUTPUT_PORT.findall(text):
        for port in names.split(","):
            port = net_name(port)
            bits = sorted((int(high), int(low))) if high else None
            for net in [f"{port}[{bit}]" for bit in range(bits[0], bits[1] + 1)] if bits else [port]:
                loads.setdefault(net, []).append(f"port {net}")
    if not instances:
        raise TraceError(f"{path}: no cell instance found")
    return instances, drivers, aliases, loads


def spare_use(name, instances, drivers, aliases, loads, directions):
    """Why a spare flop counts as functional, or None while it drives nothing and its scan pins are tied."""
    master, pins = instances[name]
    for pin, net in sorted(pins.items()):
        if directions[master].get(pin) == "OUTPUT" and loads.get(net):
            return f"{pin} drives {loads[net][0]}"
    for pin in ("SCD", "SCE"):
        net = aliases.get(pins.get(pin), pins.get(pin))
        driver = drivers.get(net)
        if net not in CONSTANTS and (driver is None or instances[driver[0]][0] not in TIE_CELLS):
            return f"{pin} is on {net or 'no net'}, which no tie cell drives"
    return None


def source(net, instances, drivers, aliases):
    # through buffers and inverter pairs; an odd number of inverters has no plain source
    net = aliases.get(net, net)
    inverted = False
    while net in drivers:
        name, pin = drivers[net]
        master, pins = instances[name]
        if re.match(r"sg13g2_inv", master):
            inverted = not inverted
        elif not re.match(r"sg13g2_buf", master):
            break
        net = aliases.get(pins["A"], pins["A"])
    return None if inverted else net


def trace(index, instances, drivers, aliases, ports):
    net = aliases.get(f"scan_out[{index}]", f"scan_out[{index}]")
    flops = []
    inverted = 0
    while True:
        net = aliases.get(net, net)
        if net in ports:
            if net != f"scan_in[{index}]":
                raise TraceError(f"chain {index}: scan_out[{index}] traces back to {net} after {len(flops)} flops")
            return flops, inverted
        if net not in drivers:
            raise TraceError(f"chain {index}: net {net} has no driver after {len(flops)} flops")
        name, pin = drivers[net]
        master, pins = instances[name]
        if "SCD" in pins and "SCE" in pins:
            if name in flops:
                raise TraceError(f"chain {index}: loops at {name}")
            flops.append(name)
            inverted ^= pin.endswith("_N")
            net = pins["SCD"]
        elif re.match(r"sg13g2_(buf|dlygate)", master):
            net = pins["A"]
        elif re.match(r"sg13g2_inv", master):
            inverted ^= 1
            net = pins["A"]
        elif re.match(r"sg13g2_and2", master) and source(pins["B"], instances, drivers, aliases) == "test_mode":
            # scan output gate, open in test mode
            net = pins["A"]
        else:
            raise TraceError(f"chain {index}: {master} {name} drives the chain after {len(flops)} flops")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, for pin directions")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--plusargs", help="file for the simulator's chain lengths")
    parser.add_argument("--max-spread", type=int, help="most flops by which the longest chain may pass the shortest")
    parser.add_argument("--spare-prefix", default=SPARE_PREFIX,
                        help="start of the names of spare flops, which stay off the chains while idle")
    arguments = parser.parse_args()

    try:
        directions = read_directions(arguments.lef)
        instances, drivers, aliases, loads = read_netlist(arguments.netlist, directions)
        ports = {f"scan_in[{index}]" for index in range(arguments.chains)}
        scan_flops = {name for name, (master, pins) in instances.items() if "SCD" in pins and "SCE" in pins}
        spares = {name for name in scan_flops if arguments.spare_prefix and name.startswith(arguments.spare_prefix)}
        uses = {name: spare_use(name, instances, drivers, aliases, loads, directions) for name in spares}
        idle = {name for name, use in uses.items() if use is None}
        scan_flops -= idle
        chains = [trace(index, instances, drivers, aliases, ports) for index in range(arguments.chains)]
    except (OSError, TraceError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    for index, (flops, inverted) in enumerate(chains):
        print(f"chain {index}: {len(flops)} flops{' inverting' if inverted else ''}, "
              f"from {flops[-1]} to {flops[0]}")
    on_chains = set().union(*(set(flops) for flops, _ in chains))
    off_chains = sorted(scan_flops - on_chains)
    print(f"{len(scan_flops)} scan flops, {len(on_chains)} on chains, "
          f"{len(idle)} idle spare flops ({arguments.spare_prefix}*) skipped")
    if off_chains:
        for name in sorted(set(off_chains) & spares):
            print(f"FAIL: spare flop {name} is on no chain, but {uses[name]}")
        print(f"FAIL: {len(off_chains)} scan flops on no chain, first {off_chains[0]}")
        return 1

    lengths = [len(flops) for flops, _ in chains]
    spread = max(lengths) - min(lengths)
    print(f"chain lengths {min(lengths)} to {max(lengths)}, spread {spread}")
    if arguments.max_spread is not None and spread > arguments.max_spread:
        print(f"FAIL: the chains differ by {spread} flops, more than {arguments.max_spread}")
        return 1

    if arguments.plusargs:
        lines = []
        for index, (flops, inverted) in enumerate(chains):
            lines.append(f"+chain_length_{index}={len(flops)}")
            lines.append(f"+chain_inverted_{index}={inverted}")
        Path(arguments.plusargs).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
