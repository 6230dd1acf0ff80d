#!/usr/bin/env python3
import argparse
import difflib
import os
import re
import signal
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CHIP_CYCLES = 36
SYMBOL_CHIPS = 256
PASSES_PER_SYMBOL = 96
LATENCY_LIMIT_CHIPS = 640
RUN_TIMEOUT_S = 900

# the two lines of the locked testbench that the copy changes, as they must stand there
BENCH_EDITS = [
    ("  localparam longint CHIP_CYCLES = 30;",
     f"  localparam longint CHIP_CYCLES = {CHIP_CYCLES};"),
    ("  localparam longint SYMBOL_CYCLES = 7680;",
     f"  localparam longint SYMBOL_CYCLES = {CHIP_CYCLES * SYMBOL_CHIPS};"),
]

CASE_FILES = ("params.hex", "chips.hex", "control.hex", "expected.hex", "expected_info.hex", "passes.hex")
CASE_ORIGIN = f"// written by model/gen_cases.py --channels 5 --beat-cycles {CHIP_CYCLES}, do not edit"

CASE_LINE = re.compile(r"case (\S+): (\d+) beats, (\d+) control entries, (\d+) of (\d+) records received "
                       r"\((\d+) certain\)")
FIGURE_LINE = re.compile(r"FIGURE (\S+) (-?\d+)")


class FastBenchError(Exception):
    pass


def make_bench(source, output):
    lines = source.read_text().splitlines(keepends=True)
    edited = list(lines)
    for old, new in BENCH_EDITS:
        places = [index for index, line in enumerate(lines) if line.rstrip("\n") == old]
        if len(places) != 1:
            raise FastBenchError(f"{source}: the line '{old.strip()}' stands {len(places)} times, not once, "
                                 f"so the copy is not made")
        edited[places[0]] = new + "\n"

    # nothing but the two lines may differ
    changed = [line for line in difflib.unified_diff(lines, edited, n=0)
               if line.startswith(("-", "+")) and not line.startswith(("---", "+++"))]
    if len(changed) != 2 * len(BENCH_EDITS):
        raise FastBenchError(f"{source}: the copy differs in {len(changed)} lines, not {2 * len(BENCH_EDITS)}")
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("".join(edited))
    print(f"{output}: {source} with a chip of {CHIP_CYCLES} cycles and a symbol of {CHIP_CYCLES * SYMBOL_CHIPS} "
          f"cycles")


def case_problem(folder):
    if not folder.is_dir():
        return f"{folder} not found"
    for name in CASE_FILES:
        path = folder / name
        if not path.is_file():
            return f"{path} not found"
        with path.open() as file:
            first = file.readline().rstrip("\n")
        if first != CASE_ORIGIN:
            return f"{path} begins '{first}', not '{CASE_ORIGIN}'"
    return None


def test_name(run):
    for word in run.split():
        if word.startswith("+test="):
            return word[len("+test="):]
    raise FastBenchError(f"run '{run}' names no +test")


def simulate(level, file_list, run, log):
    command = ["make", "--no-print-directory", "-s", f"LEVEL={level}", "fast-grade-run", f"FAST_LIST={file_list}",
               f"FAST_RUN={run}", f"FAST_LOG={log}"]
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               start_new_session=True)
    try:
        output, _ = process.communicate(timeout=RUN_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        return None, f"timed out after {RUN_TIMEOUT_S} s"
    if not log.is_file():
        last = output.strip().splitlines()[-1] if output.strip() else "make printed nothing"
        return None, f"no log ({last})"
    return process.returncode, None


def judge(name, status, log, chips):
    text = log.read_text(errors="replace")
    lines = [line.strip() for line in text.splitlines()]
    figures = {}
    for line in lines:
        match = FIGURE_LINE.fullmatch(line)
        if match:
            figures[match[1]] = int(match[2])
    cases = [CASE_LINE.fullmatch(line) for line in lines]
    cases = [match for match in cases if match and match[1] == name]
    failure = next((line for line in lines if line.startswith("BENCH FAIL")), None)

    summary = {"figures": figures}
    if status != 0 or failure or not lines or lines[-1] != "BENCH PASS":
        errors = [line for line in lines if line.upper().startswith(("ERROR", "%ERROR", "FATAL"))]
        reason = failure or (errors[0] if errors else f"no BENCH PASS as the last line, status {status}")
        return summary, f"{reason}, see {log}"
    if len(cases) != 1:
        return summary, f"{len(cases)} summary lines of case {name}, see {log}"
    beats, matched, records, certain = (int(cases[0][index]) for index in (2, 4, 5, 6))
    summary.update(beats=beats, matched=matched, records=records, certain=certain)
    if beats != chips:
        return summary, f"{beats} beats played, but the case holds {chips}"
    if certain == records and matched != records:
        return summary, f"{matched} of {records} records matched"
    if matched < certain:
        return summary, f"{matched} records matched, fewer than the {certain} certain ones"

    # the testbench measures the latency only in runs at the nominal rate with a free sink, the workload among them
    latency = figures.get("record_latency_chips")
    if latency is not None and latency > LATENCY_LIMIT_CHIPS:
        return summary, f"record latency {latency} chips, over {LATENCY_LIMIT_CHIPS}"
    if name == "workload":
        passes = figures.get("passes_per_symbol")
        if passes != PASSES_PER_SYMBOL:
            return summary, f"{passes} passes in a symbol of {CHIP_CYCLES * SYMBOL_CHIPS} cycles, not " \
                            f"{PASSES_PER_SYMBOL}"
        if latency is None:
            return summary, "no record latency measured"
    return summary, None


def run_cases(arguments):
    runs = arguments.runs
    names = [test_name(run) for run in runs]
    problems = {}
    for name in names:
        problem = case_problem(arguments.cases / name)
        if problem:
            problems[name] = problem
    if problems:
        for name, problem in problems.items():
            print(f"FAIL: {name}: {problem}")
        print(f"FIGURE fast_grade_failing_cases {len(problems)}")
        raise FastBenchError(f"{len(problems)} of {len(runs)} cases cannot run")

    arguments.work.mkdir(parents=True, exist_ok=True)
    cases_root = arguments.cases.resolve()

    def one(item):
        index, run = item
        log = (arguments.work / f"{names[index]}.log").resolve()
        log.unlink(missing_ok=True)
        full = f"{run} +cases={cases_root}/ +period_ns={arguments.period_ns}"
        status, problem = simulate(arguments.level, arguments.list.resolve(), full, log)
        if problem:
            return {}, problem
        params = (arguments.cases / names[index] / "params.hex").read_text().splitlines()
        return judge(names[index], status, log, int(params[1], 16))

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(one, enumerate(runs)))

    failing = 0
    for name, (summary, problem) in zip(names, results):
        parts = []
        if "records" in summary:
            parts.append(f"{summary['matched']} of {summary['records']} records matched ({summary['certain']} certain)")
        for figure in ("passes_per_symbol", "record_latency_chips"):
            if figure in summary.get("figures", {}):
                parts.append(f"{figure} {summary['figures'][figure]}")
        if problem:
            failing += 1
            print(f"FAIL: {name}: " + ", ".join(parts + [problem]))
        else:
            print(f"{name}: " + ", ".join(parts + ["BENCH PASS"]))
    workload = dict(zip(names, results)).get("workload")
    if workload:
        for figure in ("passes_per_symbol", "record_latency_chips"):
            if figure in workload[0].get("figures", {}):
                print(f"FIGURE fast_{figure} {workload[0]['figures'][figure]}")
    print(f"FIGURE fast_grade_failing_cases {failing}")
    if failing:
        raise FastBenchError(f"{failing} of {len(runs)} cases failed at {CHIP_CYCLES} cycles a chip")


def main():
    parser = argparse.ArgumentParser(description=f"the testbench at {CHIP_CYCLES} cycles a chip")
    commands = parser.add_subparsers(dest="command", required=True)
    bench = commands.add_parser("bench", help="write the copy of the testbench")
    bench.add_argument("source", type=Path)
    bench.add_argument("output", type=Path)
    run = commands.add_parser("run", help="run the copy on the cases and judge every run")
    run.add_argument("--level", required=True)
    run.add_argument("--list", type=Path, required=True, help="file list of the simulation, the copy last")
    run.add_argument("--cases", type=Path, required=True, help="folder of the case folders")
    run.add_argument("--work", type=Path, required=True)
    run.add_argument("--period-ns", required=True)
    run.add_argument("--jobs", type=int, default=4)
    run.add_argument("runs", nargs="+", help="plusargs of each run, +test=CASE first")
    arguments = parser.parse_args()
    try:
        if arguments.command == "bench":
            make_bench(arguments.source, arguments.output)
        else:
            run_cases(arguments)
    except (FastBenchError, OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
