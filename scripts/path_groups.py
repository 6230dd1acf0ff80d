#!/usr/bin/env python3
"""Endpoints, failing endpoints, total negative slack and worst path of each path group."""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

TEST_PORTS = {"scan_en", "test_mode"}
RESET_PORTS = {"rst_core_n", "presetn"}


def unit_of(name):
    name = re.sub(r"^u_fdpch\.", "", name)
    return name.split(".")[0].split("/")[0]


def is_port(name):
    return "/" not in name


def port_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def is_macro_pin(name):
    return ".u_macro/" in name


def group_of(row):
    start, end, role = row["start"], row["end"], row["role"]
    if role in ("recovery", "removal"):
        return "reset recovery and removal"
    if is_port(start):
        port = port_name(start)
        if port in TEST_PORTS:
            return "scan enable and test mode"
        if port == "scan_in":
            return "scan ports"
        if port in RESET_PORTS:
            return "reset recovery and removal"
        return "ports"
    if is_port(end):
        return "scan ports" if port_name(end) == "scan_out" else "ports"
    if row["start_clock"] not in ("-", row["end_clock"]):
        return "clock domain crossing"
    if is_macro_pin(start):
        return "macro reads"
    if is_macro_pin(end):
        return "self-test broadcast" if unit_of(start) == "u_mem_bist" else "macro inputs"
    if end.endswith("/GATE"):
        return "clock gate enables"
    if unit_of(start) == "u_mem_bist" or unit_of(end) == "u_mem_bist":
        return "self-test, other"
    domain = "" if row["end_clock"] == "clk_core" else f", {row['end_clock']}"
    return f"register to register, {unit_of(end)}{domain}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="reports/paths_MODE.tsv of flow/path_groups.tcl")
    parser.add_argument("--goal", action="append", default=[], metavar="MODE=NS",
                        help="setup slack that a mode must reach; endpoints under it are counted")
    parser.add_argument("--hold-goal", type=float, default=0.05)
    parser.add_argument("--corner", action="append", default=[], metavar="CHECK=CORNER",
                        help="corner of a check (default setup=slow, hold=fast)")
    arguments = parser.parse_args()

    goals = dict(item.split("=") for item in arguments.goal)
    corners = {"setup": "slow", "hold": "fast"}
    corners.update(dict(item.split("=") for item in arguments.corner))
    status = 0
    for table in arguments.tables:
        rows = list(csv.DictReader(open(table), delimiter="\t"))
        if not rows:
            print(f"FAIL: {table} holds no endpoint")
            status = 1
            continue
        mode = rows[0]["mode"]
        for check in ("setup", "hold"):
            corner = corners[check]
            goal = float(goals.get(mode, 0.0)) if check == "setup" else arguments.hold_goal
            groups = defaultdict(list)
            for row in rows:
                if row["check"] == check and row["corner"] == corner:
                    groups[group_of(row)].append(row)
            if not groups:
                print(f"FAIL: {table} has no {check} endpoint at {corner}")
                status = 1
                continue
            print(f"\n{mode}, {check} at {corner} (goal {goal:+.2f} ns)")
            print(f"{'group':44s} {'ends':>6s} {'<0':>5s} {'<goal':>6s} {'TNS ns':>9s} {'worst ns':>9s}  worst path")
            order = sorted(groups, key=lambda name: min(float(row["slack_ns"]) for row in groups[name]))
            for name in order:
                members = groups[name]
                slacks = [float(row["slack_ns"]) for row in members]
                worst = min(members, key=lambda row: float(row["slack_ns"]))
                failing = sum(slack < 0 for slack in slacks)
                under = sum(slack < goal for slack in slacks)
                total = sum(min(slack, 0.0) for slack in slacks)
                print(f"{name:44s} {len(members):6d} {failing:5d} {under:6d} {total:9.3f} {min(slacks):+9.3f}  "
                      f"{worst['start']} -> {worst['end']}")
    return status


if __name__ == "__main__":
    sys.exit(main())
