#!/usr/bin/env python3
"""Mutants of the lines that release 1.4 changes, run against the sign-off bench.

Every mutant is written into one copy of the RTL as a choice on +mutant=N, so the bench is
built once. A mutant is killed when a run fails or hangs. The sign-off runs are tried first, and
a mutant that only the late synchronizer runs kill is listed as such. The script exits with 1
when a mutant survives that is not in ACCEPTED, or when the unmutated copy fails a run.
"""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time

# file, text of the line as in release 1.4, mutated right-hand side or statement
MUTANTS = [
    ("m01", "sequencer.sv", "assign run_start = run_ok & ~running_q;", "run_ok", "run_start: drop ~running_q"),
    ("m02", "sequencer.sv", "assign run_start = run_ok & ~running_q;", "~running_q", "run_start: drop run_ok"),
    ("m03", "sequencer.sv", "assign run_start = run_ok & ~running_q;", "run_ok & running_q", "run_start: negate running_q"),
    ("m04", "sequencer.sv", "assign run_start = run_ok & ~running_q;", "run_ok | ~running_q", "run_start: & to |"),
    ("m05", "sequencer.sv", "assign full_line = line_done & ~line_partial;", "line_done & line_partial", "full_line: negate line_partial"),
    ("m06", "sequencer.sv", "assign full_line = line_done & ~line_partial;", "line_done", "full_line: drop ~line_partial"),
    ("m07", "sequencer.sv", "assign full_line = line_done & ~line_partial;", "~line_partial", "full_line: drop line_done"),
    ("m08", "sequencer.sv", "assign full_line = line_done & ~line_partial;", "line_done | ~line_partial", "full_line: & to |"),
    ("m09", "sequencer.sv", "assign partial_event = count_inc[6] & full_seen_q;", "count_inc[6]", "partial_event: drop full_seen_q"),
    ("m10", "sequencer.sv", "assign partial_event = count_inc[6] & full_seen_q;", "count_inc[6] & ~full_seen_q", "partial_event: negate full_seen_q"),
    ("m11", "sequencer.sv", "assign partial_event = count_inc[6] & full_seen_q;", "full_seen_q", "partial_event: drop count_inc[6]"),
    ("m12", "sequencer.sv", "assign partial_event = count_inc[6] & full_seen_q;", "count_inc[6] | full_seen_q", "partial_event: & to |"),
    ("m13", "sequencer.sv", "full_seen_q <= ~run_start & (full_seen_q | full_line);", "1'b0", "full_seen_q stuck at 0"),
    ("m14", "sequencer.sv", "full_seen_q <= ~run_start & (full_seen_q | full_line);", "1'b1", "full_seen_q stuck at 1"),
    ("m15", "sequencer.sv", "full_seen_q <= ~run_start & (full_seen_q | full_line);", "full_seen_q | full_line", "full_seen_q: drop the clear"),
    ("m16", "sequencer.sv", "full_seen_q <= ~run_start & (full_seen_q | full_line);", "~run_start & full_line", "full_seen_q: drop the hold"),
    ("m17", "sequencer.sv", "full_seen_q <= ~run_start & (full_seen_q | full_line);", "~run_start & full_seen_q", "full_seen_q: drop the set"),
    ("m18", "sequencer.sv", "full_seen_q <= ~run_start & (full_seen_q | full_line);", "~run_start & (full_seen_q & full_line)", "full_seen_q: inner | to &"),
    ("m19", "sequencer.sv", "full_seen_q <= ~run_start & (full_seen_q | full_line);", "~run_start | (full_seen_q | full_line)", "full_seen_q: outer & to |"),
    ("m20", "sequencer.sv", "full_seen_q <= 1'b0;", "full_seen_q", "full_seen_q: lost reset"),
    ("m21", "sequencer.sv", "events_q <= {partial_event, count_inc[4:1]};", "{count_inc[6], count_inc[4:1]}", "events_q in the snapshot cycle: release 1.3 term"),
    ("m22", "sequencer.sv", "events_q <= events_q | {partial_event, count_inc[4:1]};", "events_q | {count_inc[6], count_inc[4:1]}", "events_q outside the snapshot cycle: release 1.3 term"),
    ("m23", "ahb_regs.sv", "irq_q <= |(events_sync & irq_enable_q) & ~snap_ack_sync;", "|(events_sync & irq_enable_q)", "irq: drop the mask"),
    ("m24", "ahb_regs.sv", "irq_q <= |(events_sync & irq_enable_q) & ~snap_ack_sync;", "|(events_sync & irq_enable_q) & snap_ack_sync", "irq: negate the mask"),
    ("m25", "ahb_regs.sv", "irq_q <= |(events_sync & irq_enable_q) & ~snap_ack_sync;", "|(events_sync & irq_enable_q) | ~snap_ack_sync", "irq: mask & to |"),
    ("m26", "ahb_regs.sv", "irq_q <= |(events_sync & irq_enable_q) & ~snap_ack_sync;", "|(events_sync & irq_enable_q) & ~snap_req_q", "irq: mask with snap_req_q"),
    ("m27", "ahb_regs.sv", "irq_q <= |(events_sync & irq_enable_q) & ~snap_ack_sync;", "|events_sync & ~snap_ack_sync", "irq: drop irq_enable_q"),
    ("m28", "ahb_regs.sv", "irq_q <= |(events_sync & irq_enable_q) & ~snap_ack_sync;", "|(events_sync | irq_enable_q) & ~snap_ack_sync", "irq: inner & to |"),
]

# Survivors that need no test, with the reason
ACCEPTED = {
    "m20": "equivalent at the ports, proved by make prove-full-seen (the sequencer with its datapath against "
           "the mutant, by k-induction): full_seen_q is read only through partial_event, which line_done gates. "
           "rst_n clears tok_q.valid and the datapath's ctl_valid_q chain, so line_done stays 0 until 14 "
           "cycles after the first token, and the first token needs running_q, which first rises in the "
           "cycle after a run_start. The run_start edge loads full_seen_q with 0 in both, and from then on "
           "the two have the same next state",
}

RUNS = [
    "+test=workload +seed=1",
    "+test=kernel_edges +seed=2",
    "+test=framing_errors +seed=3",
    "+test=encoder_enable +seed=4",
    "+test=ahb_regs +seed=5",
    "+test=bist +seed=6",
    "+test=table_race +seed=7",
    "+test=reset_table +seed=8",
    "+test=reset_control +seed=9",
    "+test=reset_table +seed=10",
    "+test=replay_basic",
    "+test=replay_framing",
]
# Runs with the late events synchronizer, not part of sign-off
LATE_RUNS = ["+test=ahb_regs +seed=5 +late_events=1f", "+test=framing_errors +seed=3 +late_events=1f"]

RTL_ORDER = ["tdi_pkg", "sync_bit", "reset_sync", "clock_gate", "sram_sp", "frame_writer", "sequencer",
             "row_fetch", "y_blend", "x_interp", "pixel_round", "line_accum", "tdi_datapath", "kernel_table",
             "ahb_regs", "bist_port", "tdi_corrector"]


def instrument(rtl, out):
    """Copy rtl to out with every mutated line replaced by a choice on the mutant number."""
    os.makedirs(out, exist_ok=True)
    for name in os.listdir(rtl):
        shutil.copy(os.path.join(rtl, name), out)
    for path in sorted({m[1] for m in MUTANTS}):
        text = open(os.path.join(rtl, path)).read()
        module = re.search(r"^module (\w+)", text, re.M).group(1)
        for line in sorted({m[2] for m in MUTANTS if m[1] == path}):
            if text.count(line) != 1:
                sys.exit(f"{path}: line not found exactly once: {line}")
            target, _, rhs = line[:-1].partition(" <= " if " <= " in line else " = ")
            choice = rhs
            for number, mpath, mline, mrhs, _ in reversed(MUTANTS):
                if mpath == path and mline == line:
                    choice = f"(mutant == {int(number[1:])}) ? ({mrhs}) : {choice}"
            text = text.replace(line, f"{target} {'<=' if ' <= ' in line else '='} {choice};")
        hook = (f"\n  int mutant = 0;\n  initial void'($value$plusargs(\"mutant=%d\", mutant));\n")
        text = re.sub(rf"(^module {module}\b.*?\);\n)", lambda m: m.group(1) + hook, text, count=1, flags=re.M | re.S)
        open(os.path.join(out, path), "w").write(text)


def build(root, rtl, tb, late_sync, obj, jobs):
    sources = [os.path.join(rtl, f + ".sv") for f in RTL_ORDER]
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "verilog")
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    models = [os.path.join(platform, "RM_IHPSG13_1P_512x64_c2_bm_bist.v"),
              os.path.join(platform, "RM_IHPSG13_1P_64x64_c2_bm_bist.v"),
              os.path.join(kit, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
               "-DUNIT_DELAY=", "--Mdir", obj, "--cc", "--main", "--exe", "--prefix", "Vbench",
               "--top-module", "tdi_corrector_tb", "-o", "bench", "--x-initial", "unique", "--x-assign", "unique",
               "--build", "-j", str(jobs)] + models + sources + \
              [os.path.join(tb, "models", "sg13g2_slgcp_1.v"), os.path.join(tb, "tdi_corrector_tb.sv"), late_sync]
    result = subprocess.run(command, cwd=root, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit("build failed:\n" + result.stdout[-3000:] + result.stderr[-3000:])


def run(root, binary, plusargs, mutant, timeout):
    command = [binary, "+verilator+seed+1"] + plusargs.split() + [f"+mutant={mutant}", "+period_ns=8.333"]
    start = time.time()
    try:
        result = subprocess.run(command, cwd=root, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return False, "hang", time.time() - start
    # Verilator's own report follows the bench's last line
    lines = [l for l in result.stdout.splitlines() if l.strip() and not l.startswith("- ")]
    passed = bool(lines) and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in result.stdout
    first = next((l for l in lines if l.startswith("BENCH FAIL")), lines[-1] if lines else "no output")
    return passed, first, time.time() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--root", default=".", help="project root, where the bench runs")
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--tb", required=True)
    parser.add_argument("--late-sync", required=True, help="the bound late events synchronizer")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=40.0)
    parser.add_argument("--only", nargs="*", help="mutant names")
    parser.add_argument("--baseline", action="store_true",
                        help="run the bench on the RTL as given, with no mutant, and exit 1 if a run fails")
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    work = os.path.abspath(args.work)
    rtl = os.path.join(work, "rtl")
    if os.path.exists(rtl):
        shutil.rmtree(rtl)
    if args.baseline:
        shutil.copytree(os.path.abspath(args.rtl), rtl)
    else:
        instrument(os.path.abspath(args.rtl), rtl)
    build(root, rtl, os.path.abspath(args.tb), os.path.abspath(args.late_sync), os.path.join(work, "obj"), args.jobs)
    binary = os.path.join(work, "obj", "bench")
    runs = LATE_RUNS + RUNS

    # unmutated copy first
    status = 0
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda r: run(root, binary, r, 0, args.timeout), runs))
    for plusargs, (passed, first, seconds) in zip(runs, results):
        print(f"no mutant  {plusargs:44s} {'pass' if passed else 'FAIL'} {seconds:5.1f} s {'' if passed else first}")
        if not passed:
            status = 1

    # ahb_regs holds most of the release 1.4 checks, so it goes first
    order = sorted(RUNS, key=lambda r: "ahb_regs" not in r) + LATE_RUNS

    def judge(mutant):
        number = int(mutant[0][1:])
        for plusargs in order:
            passed, first, seconds = run(root, binary, plusargs, number, args.timeout)
            if not passed:
                verdict = "killed" if plusargs in RUNS else "late only"
                return mutant, verdict, f"{plusargs} ({seconds:.1f} s): {first}"
        return mutant, "survived", ""

    if args.baseline:
        return status

    chosen = [m for m in MUTANTS if not args.only or m[0] in args.only]
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        verdicts = list(pool.map(judge, chosen))
    print()
    print(f"{'mutant':7s} {'file':13s} {'change':52s} verdict")
    for (name, path, _, _, what), verdict, detail in verdicts:
        if verdict == "survived" and name in ACCEPTED:
            verdict = "accepted"
            detail = "reason below"
        elif verdict == "survived":
            status = 1
        print(f"{name:7s} {path:13s} {what:52s} {verdict:9s} {detail[:150]}")
    for (name, *_), verdict, _ in verdicts:
        if verdict == "survived" and name in ACCEPTED:
            print(f"\n{name}: {ACCEPTED[name]}")
    killed = sum(1 for v in verdicts if v[1] == "killed")
    late = sum(1 for v in verdicts if v[1] == "late only")
    print(f"\n{killed} of {len(verdicts)} killed by a sign-off run, {late} only with the late synchronizer, "
          f"{sum(1 for v in verdicts if v[1] == 'survived' and v[0][0] in ACCEPTED)} accepted, "
          f"{sum(1 for v in verdicts if v[1] == 'survived' and v[0][0] not in ACCEPTED)} survived")
    return status


if __name__ == "__main__":
    sys.exit(main())
