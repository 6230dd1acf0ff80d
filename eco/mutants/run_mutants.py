#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
RUNS = ["+test=registers", "+test=backpressure", "+test=dropped_read", "+test=input_wait_read",
        "+test=input_wait_hold", "+test=event_resets", "+test=event_held"]
RUN_TIMEOUT_S = 300
SRAM_MACROS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist",
               "RM_IHPSG13_1P_512x64_c2_bm_bist"]


class CannotRun(Exception):
    pass


def copy_tree(root, folder):
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(root, folder, symlinks=True,
                    ignore=shutil.ignore_patterns("build", ".git", "__pycache__"))
    (folder / "build").mkdir()


def apply(folder, patch):
    result = subprocess.run(["patch", "-p1", "-s", "-i", str(patch)], cwd=folder, capture_output=True, text=True)
    if result.returncode != 0:
        raise CannotRun(f"{patch.name} does not apply: {result.stdout}{result.stderr}")


def exact_bench(folder):
    # the exact bench of the event registers, through the project's make target
    log = folder / "build" / "exact.log"
    with open(log, "w") as out:
        subprocess.run(["make", "--no-print-directory", "check-input-wait"], cwd=folder, stdout=out,
                       stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT_S)
    text = log.read_text()
    figure = re.search(r"^FIGURE input_wait_mismatches (\d+)$", text, re.M)
    if figure is None:
        raise CannotRun(f"no mismatch figure in {log}")
    first = re.search(r"^ERROR: .*$", text, re.M)
    return int(figure.group(1)) == 0, first.group(0) if first else ""


def build_bench(folder, threads):
    # the testbench under Verilator, with the cell models of the project's own simulations
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    cells = folder / "build" / "checks" / "cells" / "liberty_cells.v"
    if not cells.exists():
        raise CannotRun(f"{cells} was not built")
    design = json.loads((folder / "design.json").read_text())
    files = [str(kit / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    files += [str(kit / f"{macro}.v") for macro in SRAM_MACROS]
    files += [str(cells), str(folder / "tb" / "cells" / "clock_gates.v")]
    files += [str(folder / name) for name in design["files"]]
    files += [str(folder / name) for name in design["bench"]["files"]]
    obj = folder / "build" / "bench"
    obj.mkdir(parents=True, exist_ok=True)
    (obj / "files.f").write_text("\n".join(files) + "\n")
    command = ["verilator", "--binary", "--timing", "--top-module", design["bench"]["top"], "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps", "-j", str(threads), "-Mdir", str(obj),
               "-o", "tb", "-f", str(obj / "files.f")]
    with open(obj / "build.log", "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise CannotRun(f"the testbench did not build, see {obj / 'build.log'}")
    return obj / "tb"


def bench_run(folder, binary, plusargs):
    # a run fails when its last line is not BENCH PASS, and a hang counts as a failure
    name = re.sub(r"[^A-Za-z0-9_=.-]", "_", plusargs.replace(" ", ","))
    log = folder / "build" / f"{name}.log"
    try:
        with open(log, "w") as out:
            subprocess.run([str(binary)] + plusargs.split() + ["+period_ns=8.68"], cwd=folder, stdout=out,
                           stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return False, "timed out"
    lines = [line for line in log.read_text().splitlines() if line.startswith("BENCH ")]
    if not lines:
        raise CannotRun(f"{log} has no BENCH line")
    return lines[-1] == "BENCH PASS", lines[-1]


def judge(root, folder, patch, threads):
    copy_tree(root, folder)
    if patch is not None:
        apply(folder, patch)
    results = []
    passed, message = exact_bench(folder)
    results.append(("check-input-wait", passed, message))
    binary = build_bench(folder, threads)
    for plusargs in RUNS:
        passed, message = bench_run(folder, binary, plusargs)
        results.append((plusargs, passed, message))
    return results


def main():
    parser = argparse.ArgumentParser(description="run the event register cases on mutants of the revision 1 RTL")
    parser.add_argument("patches", nargs="*", type=Path, help="mutant patches (default: those beside this script)")
    parser.add_argument("--root", type=Path, required=True, help="a copy of the project with revision 1 applied")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    patches = args.patches or sorted(HERE.glob("*.patch"))
    args.out.mkdir(parents=True, exist_ok=True)

    def one(patch):
        name = "original" if patch is None else patch.stem
        try:
            return name, judge(args.root.resolve(), args.out.resolve() / name, patch,
                               max(1, args.threads // args.jobs)), None
        except (CannotRun, subprocess.TimeoutExpired, OSError) as error:
            return name, [], str(error)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(one, [None] + [patch.resolve() for patch in patches]))

    status = 0
    for name, results, error in outcomes:
        if error is not None:
            print(f"{name}: cannot run: {error}")
            status = 1
            continue
        failed = [(run, message) for run, passed, message in results if not passed]
        if name == "original":
            verdict = "every run passes" if not failed else "FAILS on the unchanged RTL"
            status |= bool(failed)
        else:
            verdict = "killed" if failed else "SURVIVES"
            status |= not failed
        print(f"{name}: {verdict}")
        for run, message in failed:
            print(f"    {run}: {message}")
    return status


if __name__ == "__main__":
    sys.exit(main())
