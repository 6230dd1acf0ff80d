#!/usr/bin/env python3
"""Power of one full-traffic symbol period of the workload run: monitors for the routed netlist, the choice of the
window, and the tables of the timer's figures with the counted macro accesses."""

import argparse
import csv
import json
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_breakdown  # noqa: E402

SYMBOL_CYCLES = power_breakdown.SYMBOL_CYCLES
FULL_PASSES = 96
MACRO_MASTERS = re.compile(r"^\s*(RM_IHPSG13_\w+)\s+\\?(\S+)\s*\(", re.M)
PASS_BIT = re.compile(r"^\s*wire\s+\\(\S*u_cfg_regs\.passes\[(\d+)\])\s*;", re.M)
STATES = "rwbix"
STATE_NAMES = {"r": "reads", "w": "writes", "b": "both", "i": "idle", "x": "unknown"}


class SymbolError(Exception):
    pass


# netlist objects

def netlist_objects(path, prefix):
    text = Path(path).read_text()
    bits = {int(index): name for name, index in PASS_BIT.findall(text) if name == f"{prefix}u_cfg_regs.passes[{index}]"}
    if sorted(bits) != list(range(32)):
        raise SymbolError(f"{path}: no 32 nets of {prefix}u_cfg_regs.passes")
    macros = sorted((instance, master) for master, instance in MACRO_MASTERS.findall(text))
    if len(macros) != 7:
        raise SymbolError(f"{path}: {len(macros)} macros, not 7")
    return [bits[index] for index in range(31, -1, -1)], macros


def wrapper_name(instance, prefix):
    return instance[len(prefix):].replace(".memory.u_macro", "")


# monitors

def write_monitors(arguments):
    passes, macros = netlist_objects(arguments.netlist, arguments.prefix)
    core = "fdpch_tb.dut"
    count = ", ".join(f"{core}.\\{name} " for name in passes)
    lines = ["module symbol_trace;", "", "  longint unsigned cycle;", "  integer file;", "  logic [31:0] passes;",
             f"  logic [{len(macros) - 1}:0] enable;", f"  logic [{len(macros) - 1}:0] write;",
             f"  logic [{len(macros) - 1}:0] read;", "  string line;", "", f"  assign passes = {{{count}}};"]
    for index, (instance, _) in enumerate(macros):
        pins = f"{core}.\\{instance} "
        lines.append(f"  assign enable[{index}] = {pins}.A_MEN;")
        lines.append(f"  assign write[{index}] = {pins}.A_WEN;")
        lines.append(f"  assign read[{index}] = {pins}.A_REN;")
    lines += ["", "  initial begin", "    cycle = 0;", "    if (!$value$plusargs(\"trace_file=%s\", line))",
              "      $fatal(1, \"symbol_trace needs +trace_file\");", "    file = $fopen(line, \"w\");"]
    lines += [f"    $fdisplay(file, \"macro {index} {wrapper_name(instance, arguments.prefix)} {master}\");"
              for index, (instance, master) in enumerate(macros)]
    lines += ["  end", "", "  always @(posedge fdpch_tb.clk_core)", "    cycle++;", "",
              "  // the pins that the macros sample at the next rising edge",
              "  always @(negedge fdpch_tb.clk_core) begin", "    line = \"\";",
              f"    for (int index = 0; index < {len(macros)}; index++) begin",
              "      if ($isunknown({enable[index], write[index], read[index]}))", "        line = {line, \"x\"};",
              "      else if (!enable[index])", "        line = {line, \"i\"};",
              "      else if (write[index] && read[index])", "        line = {line, \"b\"};",
              "      else if (write[index])", "        line = {line, \"w\"};",
              "      else if (read[index])", "        line = {line, \"r\"};",
              "      else", "        line = {line, \"x\"};", "    end",
              "    if ($isunknown(passes))", "      $fdisplay(file, \"%0d x %s\", cycle, line);",
              "    else", "      $fdisplay(file, \"%0d %0d %s\", cycle, passes, line);", "  end", "",
              "  final", "    $fclose(file);", "", "endmodule", ""]
    Path(arguments.trace).write_text("\n".join(lines))

    lines = ["module symbol_dump;", "", "  longint unsigned cycle;", "  longint unsigned first;",
             "  longint unsigned last;", "  logic [31:0] passes;", "  logic [31:0] passes_before;", "  string file;", "",
             f"  assign passes = {{{count}}};", "", "  initial begin", "    cycle = 0;",
             "    if (!$value$plusargs(\"dump_first=%d\", first) || !$value$plusargs(\"dump_last=%d\", last)", "        ||",
             "        !$value$plusargs(\"dump_file=%s\", file))",
             "      $fatal(1, \"symbol_dump needs +dump_first, +dump_last and +dump_file\");", "  end", "",
             "  always @(posedge fdpch_tb.clk_core)", "    cycle++;", "",
             "  // the dump runs from the falling edge before rising edge first to the one after rising edge last,",
             "  // so that it holds exactly two clock edges a cycle and no change of the cycles outside",
             "  always @(negedge fdpch_tb.clk_core) begin", "    if (cycle + 1 == first) begin",
             "      passes_before = passes;", "      $dumpfile(file);", f"      $dumpvars(2, {core});", "    end",
             "    if (cycle == last) begin", "      $dumpflush;",
             "      $display(\"DUMP cycles %0d to %0d passes %0d to %0d at %0.3f ns\", first, last, passes_before, "
             "passes,", "               $realtime);", "      $finish;", "    end", "  end", "", "endmodule", ""]
    Path(arguments.dump).write_text("\n".join(lines))
    print(f"monitors of {len(macros)} macros and {len(passes)} bits of the pass count")
    return 0


# window

def read_trace(path):
    macros = []
    cycles = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[0] == "macro":
            macros.append((words[2], words[3]))
        elif words[1] == "x":
            cycles.append((int(words[0]), None, words[2]))
        else:
            cycles.append((int(words[0]), int(words[1]), words[2]))
    if not macros or not cycles:
        raise SymbolError(f"{path}: no macros or cycles")
    start = cycles[0][0]
    for number, (cycle, _, _) in enumerate(cycles, start):
        if cycle != number:
            raise SymbolError(f"{path}: cycle {cycle} where {number} was due")
    return macros, [(cycle, None, None) for cycle in range(start)] + cycles


def counts(states, macros):
    table = []
    for index, (name, master) in enumerate(macros):
        column = [state[index] for state in states]
        table.append({"macro": name, "master": master,
                      **{STATE_NAMES[state]: column.count(state) for state in STATES}})
    return table


def choose_window(arguments):
    macros, cycles = read_trace(arguments.trace)
    banks = [index for index, (name, _) in enumerate(macros) if "u_sbuf_bank" in name]
    length = arguments.cycles
    passes = [value for _, value, _ in cycles]
    reads = [[0] * len(macros)]
    for _, _, states in cycles:
        reads.append([total + (state in "rb") for total, state in zip(reads[-1], states or "x" * len(macros))])

    # rising edges first..last are sampled at the falling edges first-1..last-1, and their passes are the
    # count after edge last less the count after edge first-1
    found = []
    for first in range(1, len(cycles) - length + 1):
        last = first + length - 1
        before, after = passes[first - 1], passes[last]
        if before is None or after is None or after - before != arguments.passes:
            continue
        bank_reads = [reads[last][bank] - reads[first - 1][bank] for bank in banks]
        if min(bank_reads) == 0:
            continue
        found.append((sum(bank_reads), first, last))
    if not found:
        raise SymbolError(f"no window of {length} cycles holds {arguments.passes} passes with every sample bank read")
    heaviest, first, last = max(found, key=lambda item: (item[0], -item[1]))
    window = counts([states for _, _, states in cycles[first - 1:last]], macros)
    run = counts([states for _, _, states in cycles[:-1] if states], macros)
    result = {"first": first, "last": last, "cycles": length, "passes": passes[last] - passes[first - 1],
              "run_cycles": len(cycles) - 1, "run_passes": passes[-1], "windows": len(found),
              "first_window": min(item[1] for item in found), "last_window": max(item[1] for item in found),
              "fewest_bank_reads": min(item[0] for item in found), "most_bank_reads": heaviest,
              "window": window, "run": run}
    Path(arguments.out).write_text(json.dumps(result, indent=1) + "\n")
    print(f"window of cycles {first} to {last}: {result['passes']} passes, {heaviest} sample bank reads; "
          f"{len(found)} windows qualify, first at {result['first_window']}, last at {result['last_window']}")
    return 0


# tables

def timer_figures(table, groups):
    """Sums of the timer's instance table in watts, grouped as the sign-off groups them."""
    sums = dict.fromkeys(("total", "internal", "switching", "leakage", "clock", "sequential", "combinational",
                          "macro"), 0.0)
    macros = {}
    for name, (cell, internal, switching, leakage, total) in power_breakdown.read_instances(table).items():
        sums["total"] += total
        sums["internal"] += internal
        sums["switching"] += switching
        sums["leakage"] += leakage
        if cell.startswith("RM_IHPSG13"):
            sums["macro"] += total
            macros[name] = total
        else:
            sums[groups.get(name, "combinational")] += total
    return sums, macros


def read_energies(paths):
    cells, _ = power_breakdown.cells_of(paths)
    energies = {}
    for name, cell in cells.items():
        if not name.startswith("RM_IHPSG13"):
            continue
        clock_pin = power_breakdown.pin_energies(cell, "A_CLK", 0.1)
        energies[name] = {state: sum(value for when, value in clock_pin if when and power_breakdown.state_holds(
            when, values)) for state, values in power_breakdown.SRAM_STATES.items()}
    return energies


def make_tables(arguments):
    signoff = Path(arguments.signoff)
    report = json.loads((signoff / "report.json").read_text())
    checked = power_breakdown.check_inputs(report, arguments.def_file, arguments.source)
    figures = report["figures"]
    groups, _ = power_breakdown.read_groups(signoff / "power" / "clocks.log")
    chosen = json.loads(Path(arguments.window).read_text())
    window, window_macros = timer_figures(arguments.window_power, groups)
    run, run_macros = timer_figures(arguments.run_power, groups)
    energies = read_energies(arguments.liberty)
    period = arguments.period_ns * 1e-9
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    rows = []
    for figure in ("total", "internal", "switching", "leakage", "clock", "sequential", "combinational", "macro"):
        signed = figures["power_mw" if figure == "total" else f"{figure}_power_mw"]
        rows.append((figure, round(signed, 4), round(run[figure] * 1e3, 4), round(window[figure] * 1e3, 4)))
    write(out / "figures.csv", ("figure", "signoff_run_mw", "timer_run_mw", "timer_symbol_mw"), rows, arguments.run)

    rows = []
    for in_window, in_run in zip(chosen["window"], chosen["run"]):
        name, master = in_window["macro"], in_window["master"]
        energy = energies[master]
        instance = next(key for key in window_macros if key.endswith(name + ".memory.u_macro"))
        counted = {}
        for label, table, cycles in (("symbol", in_window, chosen["cycles"]), ("run", in_run, chosen["run_cycles"])):
            joules = (table["reads"] * energy["read"] + table["writes"] * energy["write"] +
                      table["both"] * energy["read_write"]) * 1e-12
            counted[label] = joules / (cycles * period)
        rows.append((name, master, in_window["reads"], in_window["writes"], in_window["unknown"],
                     round(run_macros[instance] * 1e3, 4), round(counted["run"] * 1e3, 4),
                     round(window_macros[instance] * 1e3, 4), round(counted["symbol"] * 1e3, 4)))
    rows.append(("all", "", sum(row[2] for row in rows), sum(row[3] for row in rows), sum(row[4] for row in rows),
                 *(round(sum(row[column] for row in rows), 4) for column in range(5, 9))))
    header = ("macro", "master", "symbol_reads", "symbol_writes", "symbol_unknown", "timer_run_mw",
              "access_count_run_mw", "timer_symbol_mw", "access_count_symbol_mw")
    write(out / "macros.csv", header, rows, arguments.run)

    # the timer's total with its macro figure replaced by the counted accesses, which leave out the macros'
    # data, address and mask pins and their leakage
    everything = rows[-1]
    rows = [("total_with_counted_macros", "", round((run["total"] - run["macro"]) * 1e3 + everything[6], 4),
             round((window["total"] - window["macro"]) * 1e3 + everything[8], 4))]

    # the sign-off's instance figures scaled, instance by instance, by the timer's ratio of symbol to run.
    # The two timers book the clock pin energy of a flop differently, and this carries the sign-off's
    # booking over to the symbol.
    signed = power_breakdown.read_instances(signoff / "power" / "instances.tsv")
    symbol = power_breakdown.read_instances(arguments.window_power)
    whole = power_breakdown.read_instances(arguments.run_power)
    scaled = 0.0
    for name, powers in signed.items():
        ratio = symbol[name][4] / whole[name][4] if whole[name][4] > 0 else 1.0
        scaled += powers[4] * ratio
    rows.append(("signoff_scaled_to_symbol", "", round(sum(powers[4] for powers in signed.values()) * 1e3, 4),
                 round(scaled * 1e3, 4)))
    with open(out / "figures.csv", "a", newline="") as handle:
        csv.writer(handle, lineterminator="\n").writerows(rows)

    rows = [("first_cycle", chosen["first"]), ("last_cycle", chosen["last"]), ("cycles", chosen["cycles"]),
            ("passes", chosen["passes"]), ("qualifying_windows", chosen["windows"]),
            ("first_qualifying", chosen["first_window"]), ("last_qualifying", chosen["last_window"]),
            ("fewest_bank_reads", chosen["fewest_bank_reads"]), ("most_bank_reads", chosen["most_bank_reads"]),
            ("run_cycles", chosen["run_cycles"]), ("run_passes", chosen["run_passes"]),
            ("symbol_us", round(chosen["cycles"] * period * 1e6, 3)),
            ("run_us", round(chosen["run_cycles"] * period * 1e6, 3)),
            ("signoff_workload_us", round(figures["workload_ns"] / 1e3, 3)),
            ("symbol_energy_nj", round(window["total"] * chosen["cycles"] * period * 1e9, 2)),
            ("checked_source_files", checked)]
    write(out / "window.csv", ("item", "value"), rows, arguments.run)
    for path in sorted(out.glob("*.csv")):
        print(path.read_text())
    return 0


def write(path, header, rows, source):
    with open(path, "w", newline="") as handle:
        handle.write(f"# generated by scripts/symbol_power.py from {source}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    monitors = commands.add_parser("monitors", help="trace and dump monitors for the routed netlist")
    monitors.add_argument("--netlist", required=True)
    monitors.add_argument("--prefix", default="", help="path of the core inside the top, such as 'u_fdpch.'")
    monitors.add_argument("--trace", required=True, help="trace monitor to write")
    monitors.add_argument("--dump", required=True, help="dump monitor to write")

    window = commands.add_parser("window", help="the heaviest window of full traffic in a trace")
    window.add_argument("--trace", required=True)
    window.add_argument("--cycles", type=int, default=SYMBOL_CYCLES)
    window.add_argument("--passes", type=int, default=FULL_PASSES)
    window.add_argument("--out", required=True)

    tables = commands.add_parser("tables", help="tables of the timer's figures and the counted accesses")
    tables.add_argument("--window", required=True, help="the chosen window")
    tables.add_argument("--window-power", required=True, help="timer's instance table of the window")
    tables.add_argument("--run-power", required=True, help="timer's instance table of the whole run")
    tables.add_argument("--def", dest="def_file", required=True, help="final DEF, checked against the sign-off's")
    tables.add_argument("--source", help="checkout whose testbench ran, checked against the sign-off's inputs")
    tables.add_argument("--signoff", required=True, help="the sign-off's output folder of the level")
    tables.add_argument("--liberty", action="append", required=True, help="the typical Liberty of each macro")
    tables.add_argument("--period-ns", type=float, default=8.68)
    tables.add_argument("--run", required=True, help="the run that made the layout, for the tables")
    tables.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        return {"monitors": write_monitors, "window": choose_window, "tables": make_tables}[arguments.command](arguments)
    except (SymbolError, power_breakdown.BreakdownError, OSError, ValueError, KeyError, StopIteration) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
