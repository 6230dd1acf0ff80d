#!/usr/bin/env python3
"""Tabulates what the view scripts measured: each timing model against the routed block in the same mode
and at the same corner (compare_models.tcl), and the reference pins and slack of the hand-off constraints
(handoff_sdc.tcl, handoff_timing.tcl), as CSV tables."""

import argparse
import csv
import sys
from pathlib import Path

PORT_ARCS = {
    "func": {
        "setup_s_axis_samp_tdata": "``s_axis_samp_tdata`` setup to ``clk_core``, worst bit",
        "hold_s_axis_samp_tdata": "``s_axis_samp_tdata`` hold to ``clk_core``, worst bit",
        "setup_frame_strobe": "``frame_strobe`` setup",
        "hold_frame_strobe": "``frame_strobe`` hold",
        "clock_to_m_axis_rec_tdata_max": "``clk_core`` to ``m_axis_rec_tdata``, latest bit",
        "clock_to_m_axis_rec_tdata_min": "``clk_core`` to ``m_axis_rec_tdata``, earliest bit",
        "clock_to_s_axis_samp_tready_max": "``clk_core`` to ``s_axis_samp_tready``, max",
        "clock_to_s_axis_samp_tready_min": "``clk_core`` to ``s_axis_samp_tready``, min",
    },
    "shift": {
        "setup_scan_in": "``scan_in`` setup to ``clk_core``, worst chain",
        "hold_scan_in": "``scan_in`` hold to ``clk_core``, worst chain",
        "clock_to_scan_out_max": "``clk_core`` to ``scan_out``, latest chain",
        "clock_to_scan_out_min": "``clk_core`` to ``scan_out``, earliest chain",
    },
}
PORT_ARCS["func_fast"] = PORT_ARCS["func"]
CLOCK_ARCS = {
    "capacitance_clk_core_pf": "``clk_core`` capacitance (pF)",
    "min_pulse_width_clk_core": "``clk_core`` least pulse width",
    "latency_clk_core_min": "``clk_core`` insertion delay, earliest sink",
    "latency_clk_core_max": "``clk_core`` insertion delay, latest sink",
}


def read_figures(path):
    figures = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        figures[words[0]] = float(words[1])
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder with the figures of the view scripts")
    parser.add_argument("tables", help="folder for models.csv and constraints.csv")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    arguments = parser.parse_args()

    rows = []
    for mode in arguments.modes:
        if mode not in PORT_ARCS:
            print(f"FAIL: no arcs listed for mode {mode}")
            return 1
        arcs = {**PORT_ARCS[mode], **CLOCK_ARCS}
        for corner in arguments.corners:
            try:
                block = read_figures(Path(arguments.folder) / f"{mode}.{corner}.block.txt")
                model = read_figures(Path(arguments.folder) / f"{mode}.{corner}.model.txt")
            except (OSError, ValueError) as error:
                print(f"FAIL: {error}")
                return 1
            for name, label in arcs.items():
                if name not in block or name not in model:
                    print(f"FAIL: {name} missing in {mode} at {corner}")
                    return 1
                digits = 4 if name.endswith("_pf") else 3
                difference = round(model[name] - block[name], digits) + 0.0
                rows.append([label, mode, corner, f"{block[name]:.{digits}f}", f"{model[name]:.{digits}f}",
                             f"{difference:+.{digits}f}"])
            unknown = (set(block) | set(model)) - set(arcs)
            if unknown:
                print(f"FAIL: figures without a label in {mode} at {corner}: {' '.join(sorted(unknown))}")
                return 1

    folder = Path(arguments.tables)
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "models.csv", "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["Arc (ns unless noted)", "Mode", "Corner", "Block", "Model", "Model less block"])
        writer.writerows(rows)
    for row in rows:
        print(f"{row[1]:5} {row[2]:5} {row[3]:>8} {row[4]:>8} {row[5]:>8}  {row[0].replace('``', '')}")

    # reference pins, mean register arrival and slack of each mode
    rows = []
    for mode in arguments.modes:
        try:
            clocks = [line.split() for line in (Path(arguments.folder) / f"{mode}.clocks.txt").read_text().splitlines()]
            slack = {corner: read_figures(Path(arguments.folder) / f"{mode}.{corner}.slack.txt")
                     for corner in arguments.corners}
        except (OSError, ValueError) as error:
            print(f"FAIL: {error}")
            return 1
        if not clocks or any(len(words) != 2 + len(arguments.corners) for words in clocks):
            print(f"FAIL: cannot read the clocks of {mode}")
            return 1
        for clock, pin, *means in clocks:
            rows.append([mode, f"``{clock}``", f"``{pin}``"] + [f"{float(mean):.3f}" for mean in means]
                        + [f"{slack[corner]['setup']:.3f} / {slack[corner]['hold']:.3f}"
                           for corner in arguments.corners])
    with open(folder / "constraints.csv", "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["Mode", "Clock", "Reference pin"]
                        + [f"Mean arrival, {corner} (ns)" for corner in arguments.corners]
                        + [f"Worst setup / hold slack of the mode, {corner} (ns)" for corner in arguments.corners])
        writer.writerows(rows)
    for row in rows:
        print(" ".join(cell.replace("``", "") for cell in row))
    return 0


if __name__ == "__main__":
    sys.exit(main())
