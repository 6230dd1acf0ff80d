#!/usr/bin/env python3
"""Memory self-test of one level against macro models that carry one planted fault a run."""

import argparse
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

RUN_TIMEOUT_S = 600

# macro index as MBIST_STATUS and MBIST_FAIL give it, wrapper path in fdpch, depth
MACROS = [
    ("u_sample_buffer.u_sbuf_bank0", 256),
    ("u_sample_buffer.u_sbuf_bank1", 256),
    ("u_sample_buffer.u_sbuf_bank2", 256),
    ("u_sample_buffer.u_sbuf_bank3", 256),
    ("u_channel_est.u_path_table", 256),
    ("u_combiner.u_psum", 64),
    ("u_sir_unit.u_user_state", 512),
]
SHORT_NAMES = ["bank0", "bank1", "bank2", "bank3", "path", "psum", "user"]

COUPLING = ["cfin_up", "cfin_down", "cfid_up0", "cfid_up1", "cfid_down0", "cfid_down1",
            "cfst_00", "cfst_01", "cfst_10", "cfst_11"]

STATUS_LINE = re.compile(r"^MBIST_STATUS ([0-9a-f]{8}) busy ([01]) done ([01]) fail ([01]{7})$", re.M)
FAIL_LINE = re.compile(r"^MBIST_FAIL ([0-9a-f]{8}) valid ([01]) macro (\d+) element (\d+) word (\d+)$", re.M)
CYCLES_LINE = re.compile(r"^MBIST done within (\d+) clk_core cycles", re.M)
PLANTED_LINE = re.compile(r"^FAULT (\S+) planted in (\S+):", re.M)


def fault_list(macros):
    """Every class in every chosen macro, at the last word and at words around the middle and the start, so that
    each depth limit is reached."""
    faults = []
    for index in macros:
        depth = MACROS[index][1]
        last = depth - 1
        middle = depth // 2
        low_bit = index
        high_bit = 32 + 2 * index + 1

        def add(kind, word, bit, other_word=0, other_bit=0, name=None):
            faults.append({"macro": index, "class": name or kind, "model": kind, "word": word, "bit": bit,
                           "other_word": other_word, "other_bit": other_bit})

        add("sa0", last, 63 - index)
        add("sa1", 0, low_bit)
        add("tf_up", last, high_bit)
        add("tf_down", middle, 31 - index)

        # aggressor below the victim, then above it, victims in both halves and on even and odd bits
        for kind in COUPLING:
            add(kind, 1, 5 + index, last, 40 + index, name=f"{kind} a<v")
            add(kind, last, 17 + index, middle - 1, 10 + index, name=f"{kind} a>v")

        # a decoder fault, the faulty address above the other word and below it
        for kind in ("af_also", "af_instead"):
            add(kind, last, 0, depth // 4, 0, name=f"{kind} x>y")
            add(kind, 2, 0, last, 0, name=f"{kind} x<y")

        # a mask bit of each half
        add("mask_sa0", 0, 3 + index, name="mask_sa0 low")
        add("mask_sa1", 0, 3 + index, name="mask_sa1 low")
        add("mask_sa0", 0, high_bit, name="mask_sa0 high")
        add("mask_sa1", 0, high_bit, name="mask_sa1 high")

    # every bit stuck at 0 and at 1 in one macro or another, so that each input of the compare's reductions sees
    # a fault
    for value in (0, 1):
        for bit in range(64):
            index = macros[(bit + 3 * value) % len(macros)]
            depth = MACROS[index][1]
            faults.append({"macro": index, "class": f"sa{value} each bit", "model": f"sa{value}",
                           "word": (37 * bit + 101 * value) % depth, "bit": bit, "other_word": 0, "other_bit": 0})
    return faults


def plusargs(fault, seed):
    words = [f"+macro_fill={seed}"]
    if fault is not None:
        words += [f"+fault_macro={MACROS[fault['macro']][0]}", f"+fault_class={fault['model']}",
                  f"+fault_word={fault['word']}", f"+fault_bit={fault['bit']}",
                  f"+other_word={fault['other_word']}", f"+other_bit={fault['other_bit']}"]
    return " ".join(words)


def run(level, file_list, work, number, fault, seed):
    """One run through make's mbist-fault-run, with its log parsed."""
    log = work / f"run{number:03d}.log"
    result = {"fault": fault, "log": str(log), "problem": None}
    command = ["make", "--no-print-directory", "-s", f"LEVEL={level}", "mbist-fault-run",
               f"MBIST_LIST={file_list}", f"MBIST_RUN={plusargs(fault, seed)}", f"MBIST_LOG={log}"]
    started = time.monotonic()
    try:
        process = subprocess.run(command, capture_output=True, text=True, timeout=RUN_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        result["problem"] = f"no result within {RUN_TIMEOUT_S} s"
        return result
    result["seconds"] = time.monotonic() - started
    text = log.read_text(errors="replace") if log.exists() else ""
    if process.returncode != 0:
        lines = [line for line in text.splitlines() if re.match(r"^(ERROR|FATAL|%Error)|error:", line)]
        if not lines:
            lines = (process.stdout + process.stderr).strip().splitlines()[-1:] or ["no output"]
        result["problem"] = f"exit {process.returncode}: {lines[0]}"
        return result

    planted = PLANTED_LINE.findall(text)
    status = STATUS_LINE.search(text)
    failure = FAIL_LINE.search(text)
    cycles = CYCLES_LINE.search(text)
    if fault is None and planted:
        result["problem"] = f"a fault was planted in the clean run ({planted[0][1]})"
    elif fault is not None and len(planted) != 1:
        result["problem"] = f"{len(planted)} models planted the fault, not one"
    elif fault is not None and planted[0][0] != fault["model"]:
        result["problem"] = f"the model planted {planted[0][0]}, not {fault['model']}"
    elif not (status and failure and cycles):
        result["problem"] = "no MBIST_STATUS, MBIST_FAIL or cycle line in the log"
    elif status.group(2) != "0" or status.group(3) != "1":
        result["problem"] = f"MBIST_STATUS {status.group(1)} shows no completed test"
    if result["problem"]:
        return result

    # MBIST_STATUS[8:2] prints macro 6 first
    fail_bits = status.group(4)
    result["failing"] = [index for index in range(7) if fail_bits[6 - index] == "1"]
    result["capture"] = {"valid": failure.group(2) == "1", "macro": int(failure.group(3)),
                         "element": int(failure.group(4)), "word": int(failure.group(5))}
    result["cycles"] = int(cycles.group(1))
    return result


def judge(result):
    """found, missed or wrong, against the macro that carries the fault."""
    if result["problem"]:
        return "error"
    fault = result["fault"]
    capture = result["capture"]
    if fault is None:
        return "pass" if not result["failing"] and not capture["valid"] else "wrong"
    others = [index for index in result["failing"] if index != fault["macro"]]
    if others:
        return "wrong"
    if fault["macro"] in result["failing"]:
        if not capture["valid"] or capture["macro"] != fault["macro"]:
            return "wrong"
        return "found"
    return "missed" if not capture["valid"] else "wrong"


def cell(results):
    """The first mismatch of a single fault, or the count found of several."""
    if not results:
        return ""
    if len(results) > 1:
        return f"{sum(judge(result) == 'found' for result in results)}/{len(results)}"
    verdict = judge(results[0])
    if verdict == "found":
        capture = results[0]["capture"]
        return f"e{capture['element']} w{capture['word']}"
    return verdict.upper()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--list", required=True, help="file list of the self-test bench")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1, help="seed of the macros' power-up contents")
    parser.add_argument("--macros", default="0,1,2,3,4,5,6", help="macro indices to plant faults in")
    parser.add_argument("--classes", default=None, help="regular expression of the classes to plant")
    args = parser.parse_args()

    started = time.monotonic()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    file_list = Path(args.list).resolve()
    if not file_list.exists():
        print(f"FAIL: {file_list} not found")
        return 1

    macros = [int(index) for index in args.macros.split(",")]
    faults = fault_list(macros)
    if args.classes:
        faults = [fault for fault in faults if re.search(args.classes, fault["class"])]
    runs = [None] + faults
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda item: run(args.level, file_list, work, item[0], item[1], args.seed),
                                enumerate(runs)))

    # clean run
    clean = results[0]
    failed = []
    if judge(clean) != "pass":
        failed.append("the self-test fails without a planted fault")
    if clean["problem"]:
        print(f"clean run: {clean['problem']}, see {clean['log']}")
    else:
        capture = clean["capture"]
        print(f"clean run: fail bits {''.join('1' if index in clean['failing'] else '0' for index in range(7))} "
              f"(macro 0 first), first mismatch valid {int(capture['valid'])} macro {capture['macro']} "
              f"element {capture['element']} word {capture['word']}, done within {clean['cycles']} cycles")

    # class by macro
    classes = []
    for fault in faults:
        if fault["class"] not in classes:
            classes.append(fault["class"])
    table = {}
    for result in results[1:]:
        table.setdefault((result["fault"]["class"], result["fault"]["macro"]), []).append(result)
    width = max([len(name) for name in classes] + [5])
    print()
    print(f"{'class':<{width}}  " + "  ".join(f"{SHORT_NAMES[index]:<10}" for index in macros))
    for name in classes:
        cells = [cell(table.get((name, index), [])) for index in macros]
        print(f"{name:<{width}}  " + "  ".join(f"{text:<10}" for text in cells))
    print()
    print("found: e element and w word of the first mismatch in MBIST_FAIL, or found of planted; "
          "MISSED: no fail bit; WRONG: another macro's fail bit or capture; ERROR: the run gave no result")

    # every planted fault is of a class that March C- with the mask element finds
    counts = {"found": 0, "missed": 0, "wrong": 0, "error": 0}
    for result in results[1:]:
        verdict = judge(result)
        counts[verdict] += 1
        fault = result["fault"]
        where = f"{fault['class']} in macro {fault['macro']} ({MACROS[fault['macro']][0]})"
        if verdict == "missed":
            print(f"MISSED {where}: word {fault['word']} bit {fault['bit']}, other word {fault['other_word']} "
                  f"bit {fault['other_bit']}")
        elif verdict == "wrong":
            capture = result["capture"]
            print(f"WRONG {where}: fail bits of macros {result['failing']}, first mismatch macro "
                  f"{capture['macro']} (valid {int(capture['valid'])})")
        elif verdict == "error":
            print(f"ERROR {where}: {result['problem']}, see {result['log']}")
    if judge(clean) != "pass" and not clean["problem"]:
        print("the fault runs show the clean run's fail bits too, so their verdicts mean little")
    elif counts["missed"]:
        failed.append(f"{counts['missed']} planted faults were missed")
    if counts["wrong"] and judge(clean) == "pass":
        failed.append(f"{counts['wrong']} planted faults were reported in the wrong macro")
    if counts["error"] or clean["problem"]:
        failed.append(f"{counts['error'] + (1 if clean['problem'] else 0)} runs gave no result")

    print(f"FIGURE mbist_faults_found {counts['found']}")
    print(f"FIGURE mbist_faults_missed {counts['missed'] + counts['wrong'] + counts['error']}")
    print(f"{len(results)} runs in {time.monotonic() - started:.0f} s")
    for reason in failed:
        print(f"FAIL: {reason}")
    if not failed:
        print(f"PASS: the clean self-test passes and every one of the {len(faults)} planted faults is found "
              f"in its own macro")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
