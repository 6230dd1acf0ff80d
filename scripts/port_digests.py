#!/usr/bin/env python3
"""Digests of every output port over the testbench's runs of one level: written from a release checkout,
or checked against the committed ones. A run is digested up to the end of its release 1.7 part, which the
testbench marks before the memory self-test steps of release 1.8."""

import argparse
import json
import os
import re
import signal
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

STREAMS = ("core", "apb")
BLOCK_SAMPLES = 1024
RUN_TIMEOUT_S = 900
CLOCKS = {"core": "clk_core", "apb": "pclk"}

DIGEST_LINE = re.compile(r"PORT_DIGEST (core|apb) (\d+) (\d+) ([0-9a-f]{16})")
END_LINE = re.compile(r"PORT_DIGEST_END ([0-9.]+) ns")
BLOCK_LINE = re.compile(r"(core|apb) (\d+) (\d+) ([0-9a-f]{16})")
HEADER = "# scripts/port_digests.py generated this file from commit "


class DigestError(Exception):
    pass


def level_runs(config_path):
    """Every case folder of the level, then the plusargs of its benches on the testbench, each once."""
    with open(config_path, "rb") as file:
        config = tomllib.load(file)
    design = json.loads(Path(config["design"]).read_text())
    bench = design["bench"]
    period_ns = design["clocks"][0]["period_ns"]

    # the testbench takes the five-channel folder at five channels. the four-channel cases run in a bench of their own
    channels = (bench.get("defines") or {}).get("NUM_CHANNELS", "3")
    cases = Path("tests/cases/five_channels" if channels == "5" else "tests/cases")
    plusargs = [f"+test={folder.name}" for folder in sorted(cases.iterdir())
                if folder.is_dir() and folder.name not in ("five_channels", "four_channels", "port_digests")]
    plusargs += bench["plusargs"]
    for extra in config.get("extra_bench", []):
        if extra["top"] == bench["top"]:
            plusargs += extra["plusargs"]

    runs = []
    for entry in plusargs:
        run = " ".join(entry.split() + [f"+period_ns={period_ns}"])
        if run not in runs:
            runs.append(run)
    return runs


def run_simulation(level, source, file_list, run, log):
    """One run through make's digest-run, with its log parsed."""
    command = ["make", "--no-print-directory", "-s", f"LEVEL={level}", "digest-run", f"DIGEST_SOURCE={source}",
               f"DIGEST_LIST={file_list}", f"DIGEST_RUN={run}", f"DIGEST_LOG={log}"]
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               start_new_session=True)
    try:
        output, _ = process.communicate(timeout=RUN_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        return {"problem": f"timed out after {RUN_TIMEOUT_S} s", "streams": None}
    result = {"problem": None, "streams": None}
    try:
        text = Path(log).read_text(errors="replace")
    except OSError:
        result["problem"] = f"no log ({output.strip().splitlines()[-1] if output.strip() else 'make printed nothing'})"
        return result

    streams = {stream: [] for stream in STREAMS}
    passed = failed = False
    end_ns = None
    for line in text.splitlines():
        if line.startswith("PORT_DIGEST_END"):
            match = END_LINE.fullmatch(line.strip())
            if not match or end_ns is not None:
                result["problem"] = f"unparsed or repeated end line in {log}: {line.strip()}"
                return result
            end_ns = float(match[1])
        elif line.startswith("PORT_DIGEST"):
            match = DIGEST_LINE.fullmatch(line.strip())
            if not match:
                result["problem"] = f"unparsed line in {log}: {line.strip()}"
                return result
            streams[match[1]].append((int(match[2]), int(match[3]), match[4]))
        elif line.strip() == "BENCH PASS":
            passed = True
        elif line.startswith("BENCH FAIL"):
            failed = True
    if process.returncode != 0:
        errors = [line.strip() for line in text.splitlines() if line.lstrip().upper().startswith(("ERROR", "%ERROR"))]
        first = f" ({errors[0]})" if errors else ""
        result["problem"] = f"simulation ended with status {process.returncode}{first}, see {log}"
    elif failed or not passed:
        result["problem"] = f"no BENCH PASS, see {log}"
    elif end_ns is None:
        result["problem"] = f"the testbench did not mark the end of the release 1.7 part, see {log}"
    else:
        for stream, blocks in streams.items():
            problem = block_order_problem(blocks)
            if problem:
                result["problem"] = f"{stream} stream: {problem}, see {log}"
                break
    result["streams"] = streams
    result["end_ns"] = end_ns
    return result


def block_order_problem(blocks):
    if not blocks:
        return "no blocks"
    for index, (block, samples, _) in enumerate(blocks):
        if block != index:
            return f"block {block} where block {index} was due"
        if samples != BLOCK_SAMPLES and index != len(blocks) - 1:
            return f"block {block} of {samples} samples before the last block"
        if not 0 < samples <= BLOCK_SAMPLES:
            return f"block {block} of {samples} samples"
    return None


def simulate_all(level, source, file_list, work, runs, attempt, jobs):
    work.mkdir(parents=True, exist_ok=True)

    def one(item):
        index, run = item
        return run_simulation(level, source, file_list, run, work / f"run{index:02d}.{attempt}.log")

    with ThreadPoolExecutor(max_workers=jobs) as pool:
        return list(pool.map(one, enumerate(runs)))


def new_case(run, baseline, source):
    """True for a run of a case folder that the baseline commit does not have."""
    test = next((word[len("+test="):] for word in run.split() if word.startswith("+test=")), None)
    if test is None or not baseline:
        return False
    # without the baseline's tree no run can be shown new, so every run without digests counts as missing
    tree = subprocess.run(["git", "-C", source, "rev-parse", "--verify", "--quiet", f"{baseline}^{{tree}}"],
                          capture_output=True)
    if tree.returncode != 0:
        return False
    for folder in ("tests/cases", "tests/cases/five_channels"):
        if (Path(source) / folder / test).is_dir():
            known = subprocess.run(["git", "-C", source, "cat-file", "-e", f"{baseline}:{folder}/{test}"],
                                   capture_output=True)
            return known.returncode != 0
    return False


def source_commit(source):
    commit = subprocess.run(["git", "-C", source, "rev-parse", "HEAD"], capture_output=True, text=True)
    if commit.returncode != 0:
        raise DigestError(f"{source} is not a git checkout: {commit.stderr.strip()}")
    changes = subprocess.run(["git", "-C", source, "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True)
    if changes.returncode != 0 or changes.stdout.strip():
        raise DigestError(f"{source} has uncommitted changes, so its digests would name no commit")
    return commit.stdout.strip()


def generate(arguments):
    commit = source_commit(arguments.source)
    runs = level_runs(arguments.config)
    print(f"{arguments.level}: {len(runs)} runs on {arguments.source} at {commit}, each twice")
    first = simulate_all(arguments.level, arguments.source, arguments.list, arguments.work, runs, 1, arguments.jobs)
    second = simulate_all(arguments.level, arguments.source, arguments.list, arguments.work, runs, 2, arguments.jobs)

    problems = []
    for run, one, two in zip(runs, first, second):
        if one["problem"] or two["problem"]:
            problems.append(f"{run}: {one['problem'] or two['problem']}")
        elif one["streams"] != two["streams"]:
            problems.append(f"{run}: digests differ between two runs, so the run does not repeat")
        else:
            counts = ", ".join(f"{stream} {len(one['streams'][stream])} blocks" for stream in STREAMS)
            print(f"{run}: {counts}, repeated")
    if problems:
        for problem in problems:
            print(f"ERROR: {problem}")
        raise DigestError(f"{len(problems)} of {len(runs)} runs failed or did not repeat, nothing written")

    lines = [f"{HEADER}{commit} for {arguments.level}",
             f"# per run its plusargs, then stream, block, samples and FNV-1a digest of each block of "
             f"{BLOCK_SAMPLES} falling edges"]
    for run, result in zip(runs, first):
        lines.append(f"run {run}")
        for stream in STREAMS:
            lines += [f"{stream} {block} {samples} {digest}" for block, samples, digest in result["streams"][stream]]
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(lines) + "\n")
    blocks = sum(len(result["streams"][stream]) for result in first for stream in STREAMS)
    print(f"{arguments.output}: {len(runs)} runs, {blocks} blocks")


def replace(arguments):
    """Runs written again from a later checkout, where a design change alters their outputs, spliced into the
    file with a line that names the commit and the reason. Every other run keeps the baseline's digests."""
    commit = source_commit(arguments.source)
    digests = read_digests(arguments.digests)
    runs = list(arguments.run)
    unknown = [run for run in runs if run not in digests and run not in level_runs(arguments.config)]
    if unknown:
        raise DigestError(f"not runs of the level: {', '.join(unknown)}")
    print(f"{arguments.level}: {len(runs)} runs on {arguments.source} at {commit}, each twice")
    first = simulate_all(arguments.level, arguments.source, arguments.list, arguments.work, runs, 1, arguments.jobs)
    second = simulate_all(arguments.level, arguments.source, arguments.list, arguments.work, runs, 2, arguments.jobs)
    problems = [f"{run}: {one['problem'] or two['problem']}" for run, one, two in zip(runs, first, second)
                if one["problem"] or two["problem"]]
    problems += [f"{run}: digests differ between two runs, so the run does not repeat"
                 for run, one, two in zip(runs, first, second)
                 if not (one["problem"] or two["problem"]) and one["streams"] != two["streams"]]
    if problems:
        for problem in problems:
            print(f"ERROR: {problem}")
        raise DigestError(f"{len(problems)} of {len(runs)} runs failed or did not repeat, nothing written")

    lines = arguments.digests.read_text().splitlines()
    header = [line for line in lines if line.startswith("#")]
    body = {}
    order = []
    current = None
    for line in lines:
        if line.startswith("#"):
            continue
        if line.startswith("run +"):
            current = line[len("run "):]
            order.append(current)
            body[current] = []
        else:
            body[current].append(line)
    for run, result in zip(runs, first):
        if run not in body:
            order.append(run)
        body[run] = [f"{stream} {block} {samples} {digest}" for stream in STREAMS
                     for block, samples, digest in result["streams"][stream]]
        note = f"# run {run} written from commit {commit}: {arguments.reason}"
        header = [line for line in header if not line.startswith(f"# run {run} written from commit ")] + [note]
        print(f"{run}: replaced, {len(body[run])} blocks")
    text = header + [item for run in order for item in [f"run {run}"] + body[run]]
    arguments.digests.write_text("\n".join(text) + "\n")


def read_digests(path, baseline=None):
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith(HEADER):
        raise DigestError(f"{path}: the first line does not name the generator and the commit")
    named = lines[0][len(HEADER):].split()[0]
    if baseline and not named.startswith(baseline):
        raise DigestError(f"{path}: written from commit {named}, not from the baseline {baseline}")
    runs = {}
    blocks = None
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        if line.startswith("run +"):
            run = line[len("run "):]
            if run in runs:
                raise DigestError(f"{path}:{number}: run {run} given twice")
            blocks = runs[run] = {stream: [] for stream in STREAMS}
            continue
        match = BLOCK_LINE.fullmatch(line)
        if not match or blocks is None:
            raise DigestError(f"{path}:{number}: unparsed line: {line}")
        blocks[match[1]].append((int(match[2]), int(match[3]), match[4]))
    if not runs:
        raise DigestError(f"{path}: no runs")
    for run, streams in runs.items():
        for stream, blocks in streams.items():
            problem = block_order_problem(blocks)
            if problem:
                raise DigestError(f"{path}: {run}: {stream} stream: {problem}")
    return runs


def first_difference(stream, expected, simulated):
    for index in range(max(len(expected), len(simulated))):
        if index >= len(simulated):
            how, samples = "not simulated", expected[index][1]
        elif index >= len(expected):
            how, samples = "not in the digests", simulated[index][1]
        elif expected[index] != simulated[index]:
            how, samples = "differs", max(expected[index][1], simulated[index][1])
        else:
            continue
        first = index * BLOCK_SAMPLES
        return f"{stream} block {index} ({CLOCKS[stream]} cycles {first} to {first + samples - 1}) {how}"
    return None


def check(arguments):
    digests = read_digests(arguments.digests, arguments.baseline)
    runs = list(digests)
    undigested = [run for run in level_runs(arguments.config) if run not in digests]
    new = [run for run in undigested if new_case(run, arguments.baseline, arguments.source)]
    missing = [run for run in undigested if run not in new]
    results = simulate_all(arguments.level, arguments.source, arguments.list, arguments.work, runs, 1, arguments.jobs)

    failed = differing = compared = 0
    for run, result in zip(runs, results):
        if result["problem"]:
            failed += 1
            print(f"FAILED {run}: {result['problem']}")
            continue
        differences = [first_difference(stream, digests[run][stream], result["streams"][stream]) for stream in STREAMS]
        differences = [difference for difference in differences if difference]
        compared += sum(min(len(digests[run][stream]), len(result["streams"][stream])) for stream in STREAMS)
        if differences:
            differing += 1
            print(f"DIFFERS {run}: first at {', '.join(differences)}")
        else:
            counts = ", ".join(f"{stream} {len(digests[run][stream])} blocks" for stream in STREAMS)
            print(f"equal {run}: {counts} up to {result['end_ns'] / 1000.0:.1f} us, the end of its release 1.7 part")
    for run in new:
        print(f"new {run}: its case is newer than the digests' release, so it is not compared")
    for run in missing:
        print(f"MISSING {run}: a run of the level without digests in {arguments.digests}")

    print(f"{arguments.level}: {len(runs)} runs, {compared} blocks compared over each run's release 1.7 part, "
          f"{len(runs) - failed - differing} equal, {differing} differ, {failed} failed, {len(missing)} missing, "
          f"{len(new)} new and not compared")
    print(f"FIGURE port_digest_mismatches {failed + differing + len(missing)}")
    if differing:
        print(f"FAIL: {differing} of {len(runs)} runs differ from the committed port digests")
    if failed:
        print(f"FAIL: {failed} of {len(runs)} runs failed, did not end in BENCH PASS or left no digests")
    if missing:
        print(f"FAIL: no digests for {len(missing)} of the level's runs, which must be written from the release checkout")
    if failed or differing or missing:
        return 1
    print(f"PASS: every block of {len(runs)} runs equals the digests of {arguments.digests}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=["generate", "check", "replace"])
    parser.add_argument("--level", required=True)
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--list", required=True, type=Path, help="file list of the simulation")
    parser.add_argument("--work", required=True, type=Path, help="folder of the run logs")
    parser.add_argument("--source", default=".", help="checkout whose RTL and testbench run")
    parser.add_argument("--output", type=Path, help="digest file to write")
    parser.add_argument("--digests", type=Path, help="digest file to check against")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--baseline", help="commit that the digest file must name")
    parser.add_argument("--run", action="append", default=[], help="replace: a run to write again, as in the file")
    parser.add_argument("--reason", help="replace: why the run's outputs changed")
    arguments = parser.parse_args()
    arguments.list = arguments.list.resolve()
    arguments.work = arguments.work.resolve()
    if (arguments.mode == "generate" and not arguments.output) or (arguments.mode == "check" and not arguments.digests):
        parser.error("generate needs --output, check needs --digests")
    if arguments.mode == "replace" and not (arguments.digests and arguments.run and arguments.reason):
        parser.error("replace needs --digests, --run and --reason")
    try:
        if arguments.mode == "check":
            return check(arguments)
        if arguments.mode == "replace":
            replace(arguments)
        else:
            generate(arguments)
    except (DigestError, OSError, KeyError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        print(f"ERROR: {error}")
        if arguments.mode == "check":
            print("FAIL: the port digest check could not run")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
