#!/usr/bin/env python3
"""Composition of a layout's instances, by what each instance does."""

import argparse
import re
import sys
from collections import Counter, deque
from pathlib import Path

from def_layout import LayoutError, read_def, read_lef

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CLOCK_PORTS = ("clk_core", "pclk")
RESET_PORTS = ("rst_core_n", "presetn")


def plain(name):
    return name.replace("\\", "").strip()


def synthesized_names(path):
    text = Path(path).read_text(errors="replace")
    names = set(plain(name) for name in re.findall(r"^\s*\w+\s+(\\\S+\s|\w+)\s*\(", text, re.M))
    if not names:
        raise LayoutError(f"{path}: no instances found")
    return names


def read_nets(path):
    """Each net's (instance, pin) pairs, PIN standing for a port."""
    text = Path(path).read_text(errors="replace")
    section = re.search(r"^\s*NETS\s+\d+\s*;(.*?)^\s*END\s+NETS", text, re.M | re.S)
    if not section:
        raise LayoutError(f"{path}: NETS missing")
    nets = {}
    for statement in section.group(1).split(";"):
        head = re.split(r"\+\s+(?:ROUTED|USE|SOURCE|WEIGHT|FIXED|COVER|NONDEFAULTRULE)", statement)[0]
        words = head.split()
        if len(words) < 2 or words[0] != "-":
            continue
        nets[plain(words[1])] = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--synth", required=True, help="synthesized netlist, whose instances count as its own")
    arguments = parser.parse_args()

    try:
        masters, _ = read_lef(arguments.lef)
        layout = read_def(arguments.def_file)
        nets = read_nets(arguments.def_file)
        synthesized = synthesized_names(arguments.synth)
    except LayoutError as error:
        print(f"FAIL: {error}")
        return 1

    kind = {}
    for name, master, _ in layout["instances"]:
        if master not in masters:
            print(f"FAIL: {master} of {name} is in no LEF")
            return 1
        kind[plain(name)] = master

    # drivers and loads by net
    driver_net = {}
    input_nets = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            master = kind.get(inst, "")
            if pin in OUTPUT_PINS or (masters.get(master, ("", "", ""))[2].startswith("BLOCK") and "DOUT" in pin):
                driver_net[inst] = net
            else:
                input_nets.setdefault(inst, []).append(net)

    def is_buffer(inst):
        return re.match(r"sg13g2_(buf|inv|dlygate)", kind[inst]) is not None

    def cone(roots, through):
        """Instances reached from the root nets through cells that 'through' accepts."""
        found = set()
        queue = deque(roots)
        seen = set(roots)
        while queue:
            net = queue.popleft()
            for inst, pin in nets.get(net, []):
                if inst == "PIN" or inst in found or driver_net.get(inst) == net:
                    continue
                if through(inst):
                    found.add(inst)
                    out = driver_net.get(inst)
                    if out and out not in seen:
                        seen.add(out)
                        queue.append(out)
        return found

    port_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                port_net[pin] = net

    # clock network: buffers, gates and muxes from the clock ports
    clock_cells = cone([port_net[p] for p in CLOCK_PORTS if p in port_net],
                       lambda inst: is_buffer(inst) or "slgcp" in kind[inst] or "mux2" in kind[inst])
    scan_enable_cells = cone([port_net["scan_en"]] if "scan_en" in port_net else [], is_buffer)
    tie_cells = {inst for inst in kind if kind[inst].startswith("sg13g2_tie")}
    tie_buffers = cone([driver_net[inst] for inst in tie_cells if inst in driver_net], is_buffer)

    # port buffers: the first cell behind an input port or ahead of an output port
    port_cells = set()
    for port, net in port_net.items():
        for inst, pin in nets[net]:
            if inst != "PIN" and (is_buffer(inst) or kind[inst].startswith("sg13g2_and2")) \
                    and inst not in synthesized and inst not in clock_cells and inst not in scan_enable_cells:
                port_cells.add(inst)
    for inst in list(port_cells):
        out = driver_net.get(inst)
        for load, pin in nets.get(out, []):
            if load != "PIN" and kind.get(load, "").startswith("sg13g2_dlygate") and load not in synthesized:
                port_cells.add(load)

    # reset trees: added buffers with reset pins among their loads, through buffers
    sink_pins = {}

    def sinks(inst):
        if inst in sink_pins:
            return sink_pins[inst]
        sink_pins[inst] = set()
        found = set()
        for load, pin in nets.get(driver_net.get(inst), []):
            if load == "PIN" or load == inst:
                found.add("port")
            elif is_buffer(load) and load not in synthesized:
                found |= sinks(load)
            elif driver_net.get(load) != driver_net.get(inst):
                found.add(pin)
        sink_pins[inst] = found
        return found

    reset_cells = {inst for inst in kind if inst not in synthesized and is_buffer(inst)
                   and "RESET_B" in sinks(inst)}

    counts = Counter()
    areas = Counter()
    for inst, master in kind.items():
        width, height, lef_class = masters[master]
        if lef_class.startswith("BLOCK"):
            group = "macros"
        elif lef_class == "CORE SPACER" or master.startswith(("sg13g2_fill", "sg13g2_decap")):
            group = "fill and decap (apart)"
        elif inst.startswith("spare_"):
            group = "spare cells"
        elif master.startswith("sg13g2_antenna"):
            group = "antenna diodes"
        elif master.startswith("sg13g2_tie"):
            group = "tie cells"
        elif re.match(r"sg13g2_s?df", master):
            group = "flops"
        elif "slgcp" in master:
            group = "clock gates"
        elif inst in synthesized:
            group = "logic" if not is_buffer(inst) else "buffers and inverters of synthesis"
        elif inst in clock_cells:
            group = "clock tree"
        elif inst in port_cells:
            group = "port and scan port buffers"
        elif inst in scan_enable_cells:
            group = "scan enable tree"
        elif inst in tie_buffers:
            group = "buffers behind tie cells"
        elif inst.startswith("hold"):
            group = "hold cells"
        elif inst in reset_cells:
            group = "reset trees"
        elif is_buffer(inst):
            group = "repair buffers"
        else:
            group = "logic changed by repair"
        counts[group] += 1
        areas[group] += width * height

    order = ["logic", "buffers and inverters of synthesis", "flops", "clock gates", "tie cells", "clock tree",
             "port and scan port buffers", "scan enable tree", "reset trees", "buffers behind tie cells",
             "repair buffers", "hold cells", "spare cells", "antenna diodes", "logic changed by repair", "macros",
             "fill and decap (apart)"]
    total = sum(count for group, count in counts.items() if group != "fill and decap (apart)")
    total_area = sum(area for group, area in areas.items() if group not in ("fill and decap (apart)", "macros"))
    print(f"{'group':40s} {'instances':>10s} {'area um2':>12s}")
    for group in order:
        if counts[group]:
            print(f"{group:40s} {counts[group]:10d} {areas[group]:12.0f}")
    added = sum(1 for inst in kind if inst not in synthesized
                and not masters[kind[inst]][2] == "CORE SPACER" and not kind[inst].startswith(("sg13g2_fill", "sg13g2_decap")))
    print(f"{'total, fill apart':40s} {total:10d} {total_area:12.0f}")
    print(f"added after synthesis: {added}")
    print(f"FIGURE instances {total}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
