#!/usr/bin/env python3
"""Drain of the old run against a CTRL stop and start written back to back."""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time

PATTERNS = {
    "start": re.compile(r"^start ([0-9a-f]+)$"),
    "target_sweep": re.compile(r"^target_sweep (\d+) last_word_due (\d+)$"),
    "write": re.compile(r"^write (\d+)$"),
    "stop": re.compile(r"^stop (\d+)$"),
    "run_start": re.compile(r"^run_start (\d+)$"),
    "last_word": re.compile(r"^last_word (\d+)$"),
    "line": re.compile(r"^line (\d+) partial ([01]) full_seen ([01])$"),
    "end": re.compile(r"^end (\d+) events ([01]{5}) full_seen ([01]) clk_rises (\d+) (\d+)$"),
}
# A new-run line needs 128 words issued after the restart
NEW_RUN_LINE = 128
FIRST_STOP = -3


class RunError(Exception):
    pass


def build(args, work):
    design = json.load(open(args.design))
    sources = [os.path.abspath(f) for f in args.models + design["files"] + [args.tb]]
    command = shlex.split(args.build) + [
        "--top-module", "drain_tb", "--timescale", "1ns/1ps", "-DFUNCTIONAL", "-DUNIT_DELAY=",
        "--x-initial", "unique", "--x-assign", "unique",
        "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-SPECIFYIGN"] + sources

    digest = hashlib.sha256(" ".join(command).encode())
    for path in sources:
        digest.update(open(path, "rb").read())
    stamp = os.path.join(work, "build.sha256")
    binary = os.path.join(work, args.binary)
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == digest.hexdigest():
        print(f"bench up to date in {work}")
        return binary

    if os.path.exists(stamp):
        os.remove(stamp)
    start = time.time()
    with open(os.path.join(work, "build.log"), "w") as log:
        result = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(binary):
        tail = open(os.path.join(work, "build.log")).read()[-3000:]
        sys.exit(f"FAIL bench build (exit {result.returncode}):\n{tail}")
    open(stamp, "w").write(digest.hexdigest())
    print(f"bench built in {time.time() - start:.0f} s")
    return binary


def simulate(binary, clk_ns, phase_ns, offset, seed, timeout, random_start):
    command = [binary, f"+clk_ns={clk_ns}", f"+hclk_phase_ns={phase_ns}", f"+write_offset={offset}",
               f"+verilator+seed+{seed}"]
    if random_start:
        command.append("+verilator+rand+reset+2")
    try:
        result = subprocess.run(command, cwd=os.path.dirname(binary), capture_output=True, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        raise RunError(f"no result within {timeout:g} s")
    if result.returncode != 0:
        raise RunError(f"exit {result.returncode}: {(result.stdout + result.stderr)[-500:]}")
    return result.stdout


def parse(text):
    events = {name: [] for name in PATTERNS}
    for line in text.splitlines():
        if not line.strip() or line.startswith("- "):
            continue
        for name, pattern in PATTERNS.items():
            match = pattern.match(line)
            if match:
                events[name].append(match.groups())
                break
        else:
            raise RunError(f"unparsed line: {line}")
    return events


def judge(text, random_start):
    events = parse(text)
    for name in ("start", "target_sweep", "write", "stop", "end"):
        if len(events[name]) != 1:
            raise RunError(f"{len(events[name])} '{name}' lines, expected one")
    # The sequencer's counters before the reset show which start state the simulator gave
    start_zero = int(events["start"][0][0], 16) == 0
    if random_start and start_zero:
        raise RunError("the start state is all zeros, so the random start did not take")
    if not random_start and not start_zero:
        raise RunError("the start state is not all zeros")
    _, marks, _, made, seen = events["end"][0]
    if made != seen:
        raise RunError(f"simulator lost clk edges: {made} made, {seen} seen")

    sweep, due = (int(v) for v in events["target_sweep"][0])
    stop = int(events["stop"][0][0])
    starts = [int(c) for (c,) in events["run_start"]]
    if len(starts) != 2 or not starts[0] < stop < starts[1]:
        raise RunError(f"run_start in cycles {starts}, expected one before and one after the stop {stop}")
    restart = starts[1]
    for last_word in (int(c) for (c,) in events["last_word"]):
        if sweep < last_word < restart and last_word != due:
            raise RunError(f"sweep's last word in cycle {last_word}, expected {due}")

    lines = [(int(c), int(p), int(f)) for c, p, f in events["line"]]
    old = [l for l in lines if l[0] < restart + NEW_RUN_LINE]
    new = [l for l in lines if l[0] >= restart + NEW_RUN_LINE]
    if not old or not new:
        raise RunError(f"{len(old)} old-run and {len(new)} new-run lines; both are needed")
    drained = [l for l in old if l[0] >= stop]
    return {
        "write": int(events["write"][0][0]) - due,
        "stop": stop - due,
        "gap": restart - stop,
        "drain": drained[-1][0] - stop if drained else None,
        "margin": restart - old[-1][0],
        "late": [l for l in old if l[0] >= restart],
        "late_full": [l for l in old if l[0] > restart and not l[1]],
        "partial_event": marks[0] == "1",
        "restart": restart,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True, help="design.json with the RTL file list")
    parser.add_argument("--models", nargs="+", required=True, help="SRAM and clock gate models")
    parser.add_argument("--tb", default="metal/drain_tb.sv")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--build", required=True, help="simulator build command, run in the build folder")
    parser.add_argument("--binary", required=True, help="what the build command makes, in the build folder")
    parser.add_argument("--clk-ns", type=float, default=8.333)
    parser.add_argument("--phases", type=int, default=8, help="hclk phases over its 20 ns period")
    parser.add_argument("--offsets", type=int, default=12, help="stop offsets, from 3 cycles before the last word")
    parser.add_argument("--expect-fault", action="store_true")
    parser.add_argument("--random-start", type=int, metavar="SEED",
                        help="start every run from a random state, the calibration run from SEED and case n from SEED + n")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=float, default=60.0)
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    binary = build(args, work)
    start = time.time()
    random_start = args.random_start is not None
    first_seed = args.random_start if random_start else 1
    label = f"clk {args.clk_ns} ns" + (", random start" if random_start else "")

    # Calibration: the handshake's latency sets where a write lands, so one early write is timed
    try:
        calibration = judge(simulate(binary, args.clk_ns, 0.0, -30, first_seed, args.timeout, random_start),
                            random_start)
    except RunError as error:
        print(f"FAIL {label}: calibration run: {error}")
        return 1
    latency = calibration["stop"] + 30
    offsets = [FIRST_STOP - latency + i for i in range(args.offsets)]
    phases = [20.0 * i / args.phases for i in range(args.phases)]
    print(f"{label}: write to stop {latency} cycles at phase 0; write offsets {offsets[0]} to {offsets[-1]} "
          f"from the last word, {len(phases)} hclk phases")

    cases = [(phase, offset) for phase in phases for offset in offsets]

    def run(numbered):
        seed, (phase, offset) = numbered
        try:
            return (phase, offset), judge(simulate(binary, args.clk_ns, phase, offset, seed, args.timeout,
                                                   random_start), random_start), None
        except RunError as error:
            return (phase, offset), None, str(error)

    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(run, enumerate(cases, start=first_seed + 1)))

    table = os.path.join(work, f"runs_{args.clk_ns:g}ns{'_random' if random_start else ''}.txt")
    broken = []
    with open(table, "w") as out:
        out.write(f"# Written by metal/drain.py, {label}. write and stop count from the sweep's last word. gap is\n"
                  f"# restart minus stop, drain the old run's last line minus stop, margin restart minus that line\n")
        if random_start:
            out.write(f"# Seeds {first_seed} (calibration) to {first_seed + len(cases)}, in the order of the rows\n")
        out.write("phase_ns  write  stop  gap  drain  margin  late_lines  partial_event\n")
        for (phase, offset), result, error in results:
            if error:
                broken.append(f"phase {phase:g} ns, write {offset}: {error}")
                out.write(f"{phase:8.2f}  {offset:5d}  FAIL {error}\n")
                continue
            drain = "-" if result["drain"] is None else str(result["drain"])
            late = ",".join(f"{c - result['restart']:+d}{'p' if p else 'f'}" for c, p, _ in result["late"]) or "-"
            out.write(f"{phase:8.2f}  {result['write']:5d}  {result['stop']:4d}  {result['gap']:3d}  {drain:>5s}  "
                      f"{result['margin']:6d}  {late:>10s}  {int(result['partial_event'])}\n")
    print(f"{len(cases)} runs in {time.time() - start:.0f} s, table in {table}")

    for line in broken:
        print(f"FAIL {label}: {line}")
    good = [(case, r) for case, r, e in results if r]
    if not good:
        print(f"FAIL {label}: no run completed")
        return 1

    drains = [r["drain"] for _, r in good if r["drain"] is not None]
    stops = sorted({r["stop"] for _, r in good})
    print(f"{label}: stop from {stops[0]} to {stops[-1]} cycles after the last word; "
          f"min stop-to-start gap {min(r['gap'] for _, r in good)}, "
          f"max drain {max(drains) if drains else 'none'}, min margin {min(r['margin'] for _, r in good)}")

    # Several write offsets can land on the same hclk edge, so equal outcomes are counted
    late = [(case, r) for case, r in good if r["late"]]
    reports = {}
    for (phase, offset), r in late:
        for cycle, partial, _ in r["late"]:
            after = cycle - r["restart"]
            when = "in the restart cycle" if after == 0 else f"{after} cycle{'s' if after > 1 else ''} after the restart"
            text = (f"{label}: phase {phase:g} ns, stop {r['stop']:+d}: old-run {'partial' if partial else 'full'} "
                    f"line {when} (drain {r['drain']}, gap {r['gap']}), "
                    f"EVENTS.PARTIAL {'set' if r['partial_event'] else 'clear'} at the end")
            reports[text] = reports.get(text, 0) + 1
    for text, count in reports.items():
        print(text + (f" ({count} runs)" if count > 1 else ""))
    faults = [(case, r) for case, r in good if r["late_full"] and r["partial_event"]]

    status = 1 if broken else 0
    if args.expect_fault:
        if faults:
            print(f"{'PASS' if not broken else 'FAIL'} {label}: the fault was seen in {len(faults)} of "
                  f"{len(good)} runs: an old-run full line after the restart, then EVENTS.PARTIAL set")
        else:
            print(f"FAIL {label}: no run shows an old-run full line after the restart that sets EVENTS.PARTIAL")
            status = 1
        return status

    # The longest drain comes from a stop in the cycle of the last word, so that case must be run
    if 0 not in stops:
        print(f"FAIL {label}: no run stopped in the cycle of the sweep's last word")
        status = 1
    if late:
        print(f"FAIL {label}: old-run lines in or after the restart cycle in {len(late)} runs")
        status = 1
    marked = [case for case, r in good if r["partial_event"]]
    if marked:
        print(f"FAIL {label}: EVENTS.PARTIAL set after the restart in {len(marked)} runs")
        status = 1
    if status == 0:
        print(f"PASS {label}: no old-run line in or after the restart cycle in {len(good)} runs")
    return status


if __name__ == "__main__":
    sys.exit(main())
