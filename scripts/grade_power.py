#!/usr/bin/env python3
"""Power of a signed-off layout at a faster clock with the same work a chip: the sign-off's power run again with
every net that toggles at the clock's rate (the clock trees and every ungated clock pin) toggling faster by the
ratio of the periods, and every other net as the workload run left it."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def total_mw(table):
    lines = Path(table).read_text().splitlines()
    if not lines or not lines[0].startswith("instance\t"):
        raise SystemExit(f"FAIL: {table} is not an instance power table")
    return sum(float(line.split("\t")[5]) for line in lines[1:]) * 1e3


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("power", help="the sign-off's power folder (power.tcl, instances.tsv)")
    parser.add_argument("out", help="folder for the scaled run")
    parser.add_argument("--period", type=float, required=True, help="clk_core period of the sign-off run, ns")
    parser.add_argument("--fast-period", type=float, required=True, help="clk_core period of the faster grade, ns")
    parser.add_argument("--clock", default="clk_core")
    arguments = parser.parse_args()

    power = Path(arguments.power).resolve()
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    script = (power / "power.tcl").read_text()
    found = re.search(r'set ::so::annotate "([^"]+)"', script)
    if not found:
        print(f"FAIL: {power}/power.tcl names no activity file")
        return 1
    activity = Path(found.group(1))

    # nets at the clock's own rate scale with the clock, the rest keep their rate per second
    ratio = arguments.period / arguments.fast_period
    clock_rate = None
    lines = activity.read_text().splitlines()
    for line in lines:
        match = ACTIVITY.match(line)
        if match and match.group(1) == arguments.clock:
            clock_rate = float(match.group(2))
    if not clock_rate:
        print(f"FAIL: {activity} gives no activity for {arguments.clock}")
        return 1
    scaled = []
    count = 0
    for line in lines:
        match = ACTIVITY.match(line)
        if not match:
            scaled.append(line)
            continue
        name, rate, duty = match.groups()
        if abs(float(rate) - clock_rate) <= 1e-3 * clock_rate:
            rate = f"{float(rate) * ratio:g}"
            count += 1
        scaled.append(f'set "::so::activity({name})" {{{rate} {duty}}}')
    if count == 0 or "set_power_pin_activity" not in "\n".join(scaled):
        print(f"FAIL: {activity}: no net at the clock's rate, or no command that sets the activities")
        return 1
    (out / "activity.tcl").write_text("\n".join(scaled) + "\n")

    text = script.replace(str(activity), str(out / "activity.tcl"))
    text = text.replace(f'set ::so::here "{power}"', f'set ::so::here "{out}"')
    (out / "power.tcl").write_text(text)
    (out / "ports.sdc").write_text((power / "ports.sdc").read_text())
    with open(out / "power.log", "w") as log:
        result = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(out / "power.tcl")],
                                cwd=out, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or "SCRIPT FINISHED" not in (out / "power.log").read_text():
        print(f"FAIL: the power run in {out} did not finish, see power.log")
        return 1

    before = total_mw(power / "instances.tsv")
    after = total_mw(out / "instances.tsv")
    print(f"nets at the {arguments.clock} rate scaled by {ratio:.4f}: {count}")
    print(f"power at {arguments.period:g} ns: {before:.2f} mW")
    print(f"power at {arguments.fast_period:g} ns, same work a chip: {after:.2f} mW ({after - before:+.2f} mW)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
