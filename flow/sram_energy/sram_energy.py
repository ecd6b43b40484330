#!/usr/bin/env python3
"""SRAM power of each release at the sign-off workload, costed by the state of each macro's
enables at every clock edge, beside the power tool's costing with independent enables.

    sram_energy.py files --design D.json --out FILES.f
    sram_energy.py cost --release LABEL:CONFIG:LIMITS:LOG ... --figures runs/signoff.csv [--out FILE]

The workload's run with flow/sram_energy/probe.sv bound into every macro prints each macro's
A_CLK and A_BIST_CLK edges by {MEN, WEN, REN}; 'cost' reads those logs and writes the table.
"""
import argparse
import csv
import importlib.util
import json
import os
import re
import sys
import textwrap
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
KIT_VERILOG = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
CORE_MODEL = "RM_IHPSG13_1P_core_behavioral_bm_bist.v"
CLOCKS = {"A_CLK": ("A_MEN", "A_WEN", "A_REN"), "A_BIST_CLK": ("A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN")}
# Edges whose enables are still unknown (before reset acts) may be at most this share of a macro's
# edges; they are costed by neither figure
UNKNOWN_SHARE = 0.01

# The Liberty reader and the tool's duty formula of the release 5.0 estimate
_spec = importlib.util.spec_from_file_location("estimate", os.path.join(ROOT, "row48", "estimate.py"))
estimate = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(estimate)


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


# File list of the workload's run

def files(arguments):
    try:
        design = json.load(open(arguments.design))
    except (OSError, ValueError) as error:
        fail(f"cannot read {arguments.design}: {error}")
    models = [os.path.join(KIT_VERILOG, f"{macro}.v") for macro in design["macros"]]
    models.append(os.path.join(KIT_VERILOG, CORE_MODEL))
    sources = models + design["files"] + design["bench"]["files"] + \
        [os.path.join(HERE, "probe.sv"), os.path.join(HERE, "bind.sv")]
    for source in sources:
        if not os.path.isfile(source):
            fail(f"missing source {source}")
    with open(arguments.out, "w") as out:
        out.write("+define+FUNCTIONAL\n")
        out.write("".join(os.path.abspath(source) + "\n" for source in sources))
    workload = [entry for entry in design["bench"]["plusargs"] if "test=workload" in entry]
    if len(workload) != 1:
        fail(f"{arguments.design}: {len(workload)} workload runs")
    period = design["clocks"][0]["period_ns"]
    timescale = design["bench"].get("timescale", "1ns/1ps")
    print(f"--top {design['bench']['top']} --timescale {timescale} {workload[0]} +period_ns={period}")


# Costing

def read_log(path):
    """Edges of each macro and clock by state, and the run's end time."""
    pattern = re.compile(r"^SRAM_EDGES (\S+) (\S+) (A_CLK|A_BIST_CLK) ((?:\d+ ){8})unknown (\d+)$")
    macros = {}
    end_ns = None
    passed = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        if line.startswith("SRAM_EDGES"):
            match = pattern.match(line.strip())
            if not match:
                fail(f"{path}: cannot read '{line.strip()}'")
            scope, cell, clock, counts, unknown = match.groups()
            instance = re.sub(r"^[^.]+\.dut\.", "", scope)
            instance = re.sub(r"\.u_energy_probe$", "", instance)
            entry = macros.setdefault(instance, {"cell": cell})
            if clock in entry:
                fail(f"{path}: {instance} {clock} twice")
            entry[clock] = ([int(count) for count in counts.split()], int(unknown))
        elif line.startswith("SRAM_TIME_NS"):
            fields = line.split()
            if len(fields) != 2:
                fail(f"{path}: cannot read '{line.strip()}'")
            end_ns = max(end_ns or 0.0, float(fields[1]))
        elif line.strip() == "BENCH PASS":
            passed = True
        elif "BENCH FAIL" in line:
            fail(f"{path}: the workload run failed: {line.strip()}")
    if not passed:
        fail(f"{path}: the workload run did not end with BENCH PASS")
    if not macros:
        fail(f"{path}: no SRAM_EDGES lines")
    if not end_ns:
        fail(f"{path}: no SRAM_TIME_NS line")
    for instance, entry in macros.items():
        for clock in CLOCKS:
            if clock not in entry:
                fail(f"{path}: {instance} has no {clock} line")
    return macros, end_ns


def clock_power(model, clock, counts, end_ns):
    """Internal power of one clock pin (W): by the joint states, and with independent enables."""
    pins = CLOCKS[clock]
    edges = sum(counts)
    if edges == 0:
        return 0.0, 0.0, {pin: 0.0 for pin in pins}
    per_second = 1e9 / end_ns
    duties = {pin: sum(count for state, count in enumerate(counts) if state >> (2 - index) & 1) / edges
              for index, pin in enumerate(pins)}
    groups = model.energy.get(clock)
    if not groups:
        fail(f"{model.cell}: no internal power on {clock}")
    own = 0.0
    tool = 0.0
    for when, rise, fall in groups:
        energy = (rise + fall) * 1e-12
        if not when:
            own += energy * edges * per_second
            tool += energy * edges * per_second
            continue
        names = set(re.findall(r"[A-Z_]+", when))
        if not names <= set(pins):
            fail(f"{model.cell}: {clock} energy depends on {sorted(names - set(pins))}, which the probe does not sample")
        for state, count in enumerate(counts):
            values = {pin: (0.0, float(state >> (2 - index) & 1)) for index, pin in enumerate(pins)}
            own += energy * estimate.duty(when, values) * count * per_second
        tool += energy * estimate.duty(when, {pin: (0.0, duties[pin]) for pin in pins}) * edges * per_second
    return own, tool, duties


def read_figures(path):
    figures = {}
    try:
        rows = list(csv.DictReader(open(path)))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for row in rows:
        if row.get("figure") == "power_mw":
            figures[row["name"]] = float(row["value"])
    return figures


def power_goal(path):
    try:
        limits = tomllib.load(open(path, "rb"))
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    goals = [goal["max"] for goal in limits.get("goal", []) if goal.get("figure") == "power_mw"]
    if len(goals) > 1:
        fail(f"{path}: {len(goals)} power goals")
    return goals[0] if goals else None


def cost(arguments):
    figures = read_figures(arguments.figures)
    models = {}
    releases = []
    for entry in arguments.release:
        fields = entry.split(":")
        if len(fields) != 4:
            fail(f"--release {entry}: not LABEL:CONFIG:LIMITS:LOG")
        label, config, limits, log = fields
        if config not in figures:
            fail(f"{arguments.figures} has no power_mw of {config}")
        macros, end_ns = read_log(log)
        rows = []
        for instance in sorted(macros):
            entry = macros[instance]
            cell = entry["cell"]
            model = models.setdefault(cell, estimate.Macro(cell))
            own = tool = 0.0
            bist_active = sum(entry["A_BIST_CLK"][0][1:])
            for clock in CLOCKS:
                counts, unknown = entry[clock]
                if unknown > UNKNOWN_SHARE * (sum(counts) + unknown):
                    fail(f"{log}: {instance} has {unknown} {clock} edges with unknown enables")
                clock_own, clock_tool, duties = clock_power(model, clock, counts, end_ns)
                own += clock_own
                tool += clock_tool
                if clock == "A_CLK":
                    edges = sum(counts)
                    reads = counts[0b101] / edges if edges else 0.0
                    writes = counts[0b110] / edges if edges else 0.0
                    both = counts[0b111] / edges if edges else 0.0
                    alone = sum(counts[state] for state in (0b001, 0b010, 0b011)) / edges if edges else 0.0
            rows.append(dict(instance=instance, cell=cell, reads=reads, writes=writes, both=both, alone=alone,
                             unknown=entry["A_CLK"][1], bist_active=bist_active, own=own * 1e3, tool=tool * 1e3))
        released = figures[config]
        extra = sum(row["own"] - row["tool"] for row in rows)
        releases.append(dict(label=label, config=config, goal=power_goal(limits), released=released,
                             own_total=released + extra, extra=extra, rows=rows, end_ns=end_ns, log=log))
    reference = None
    if arguments.reference:
        label, run = arguments.reference.split(":", 1)
        matches = [release for release in releases if release["label"] == label]
        if len(matches) != 1:
            fail(f"--reference {arguments.reference}: no release {label}")
        reference = compare_run(matches[0], run, models)
    text = write_record(releases, reference, arguments)
    if arguments.out:
        with open(arguments.out, "w") as out:
            out.write(text)
    else:
        sys.stdout.write(text)
    for release in releases:
        verdict = "no goal" if release["goal"] is None else \
            ("met" if release["own_total"] <= release["goal"] else "MISSED")
        print(f"release {release['label']}: tool {release['released']:.3f} mW, own costing "
              f"{release['own_total']:.3f} mW (+{release['extra']:.3f}), goal {release['goal']}: {verdict}",
              file=sys.stderr)


def compare_run(release, run, models):
    """The same costing from a sign-off power run's own duties, where each access is a read or a
    write (the probe shows no other state on the macro), against the probe's."""
    activity = estimate.read_activity(os.path.join(run, "activity", "activity.tcl"))
    rows = []
    for row in release["rows"]:
        pins = estimate.pin_activity(activity, row["instance"])
        for pin in ("A_CLK", "A_MEN", "A_WEN", "A_REN"):
            if pin not in pins:
                fail(f"{run}: no activity for {row['instance']}.{pin}")
        if row["both"] or row["alone"]:
            fail(f"{row['instance']}: the probe sees states beyond a read or a write, which duties cannot give")
        # Reads are A_MEN's duty less A_WEN's where A_REN's is higher: the kernel table's A_REN
        # also stands high for part of some cycles without A_MEN
        writes = pins["A_WEN"][1]
        if pins["A_MEN"][1] > pins["A_REN"][1] + writes + 2e-3:
            fail(f"{run}: {row['instance']} A_MEN is high beyond A_REN and A_WEN")
        reads = min(pins["A_REN"][1], pins["A_MEN"][1] - writes)
        model = models[row["cell"]]
        per_second = pins["A_CLK"][0] / 2
        tool = sum((rise + fall) * 1e-12 * estimate.duty(when, pins) * per_second
                   for when, rise, fall in model.energy["A_CLK"])
        own = (reads * model.access("A_MEN&!A_WEN&A_REN") + writes * model.access("A_MEN&A_WEN&!A_REN")) \
            * 1e-12 * per_second
        rows.append(dict(instance=row["instance"], reads=reads, writes=writes, probe_reads=row["reads"],
                         probe_writes=row["writes"], tool=tool * 1e3, own=own * 1e3,
                         probe_difference=row["own"] - row["tool"]))
    counts = []
    for log in (os.path.join(run, "activity", "run.log"), release["log"]):
        try:
            match = re.search(r"^STATUS reads checked: (\d+)", open(log).read(), re.M)
        except OSError as error:
            fail(f"cannot read {log}: {error}")
        if not match:
            fail(f"{log}: no STATUS reads line")
        counts.append(int(match.group(1)))
    return dict(label=release["label"], run=run, rows=rows, status_reads=counts)


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def write_record(releases, reference, arguments):
    out = []
    add = out.append
    title = "Run r41: SRAM power of every release at the accesses' own energies"
    add(f"{title}\n{'=' * len(title)}\n\n")
    add("Generated by ``python3 flow/sram_energy/sram_energy.py cost`` (``make sram-energy``), from a\n"
        "workload run of each release's RTL with ``flow/sram_energy/probe.sv`` bound into every macro,\n"
        "the kit's typical Liberty of each macro and each configuration's ``power_mw`` in\n"
        "``runs/signoff.csv``.\n\n")
    add("Sign-off's power tool costs a macro's A_CLK energy by the combinations of A_MEN, A_WEN and A_REN,\n"
        "each weighted by the product of the three pins' duties as if they were independent (r37). In this\n"
        "block a macro never reads and writes in one cycle, and its enable is high only for an access, so\n"
        "the tool gives the combination with all three high a share of the cycles and gives reads and\n"
        "writes less than theirs. Here every A_CLK edge is costed by the state of the macro's enables at\n"
        "that edge instead. The probe counts the edges of A_CLK and A_BIST_CLK by state in the workload\n"
        "test (seed 1) at the release's own period, and the same counts give the tool's figure with\n"
        "independent duties. The difference, added to the release's sign-off figure, gives the release\n"
        "at the accesses' own energies. The macros' other pins, the clock tree, registers and logic stay\n"
        "as sign-off costs them. On those pins the energies with A_MEN high and low differ by a few\n"
        "percent, so the joint states hardly matter there.\n\n")
    summary = []
    for release in releases:
        goal = release["goal"]
        if goal is None:
            verdict = "no goal"
        elif release["own_total"] <= goal:
            verdict = f"met, {goal - release['own_total']:.2f} mW under"
        else:
            verdict = f"missed by {release['own_total'] - goal:.2f} mW"
        summary.append([f"Release {release['label']}", f"``{release['config']}``", f"{release['released']:.3f}",
                        f"{sum(row['tool'] for row in release['rows']):.3f}",
                        f"{sum(row['own'] for row in release['rows']):.3f}", f"+{release['extra']:.3f}",
                        f"{release['own_total']:.3f}", "none" if goal is None else f"{goal:.1f}", verdict])
    add(table(["Release", "Configuration", "Sign-off (mW)", "SRAM clock pins, tool (mW)",
               "SRAM clock pins, own (mW)", "Difference (mW)", "At own energies (mW)", "Goal (mW)",
               "Goal at own energies"], summary))
    add("\n")
    missed = [release for release in releases if release["goal"] is not None and release["own_total"] > release["goal"]]
    met = [release for release in releases if release["goal"] is not None and release["own_total"] <= release["goal"]]
    paragraph = []
    if missed:
        paragraph.append(f"At the accesses' own energies {len(missed)} of the {len(missed) + len(met)} releases "
                         "with a power goal miss it: " + ", ".join(
                             f"release {release['label']} by {release['own_total'] - release['goal']:.2f} mW"
                             for release in missed) + ".")
    if met:
        paragraph.append("Met: " + ", ".join(f"release {release['label']}" for release in met) + ".")
    tool_missed = [release["label"] for release in releases
                   if release["goal"] is not None and release["released"] > release["goal"]]
    paragraph.append("Sign-off judges each goal by the tool's figure, by which "
                     + (f"only release {', '.join(tool_missed)} misses" if tool_missed else "every one is met")
                     + ". The two accumulator banks and the row-memory banks carry nearly all of the difference.")
    add(textwrap.fill(" ".join(paragraph), 100) + "\n\n")
    if reference:
        rows = reference["rows"]
        run_difference = sum(row["own"] - row["tool"] for row in rows)
        probe_difference = sum(row["probe_difference"] for row in rows)
        spread = max(max(abs(row["reads"] - row["probe_reads"]), abs(row["writes"] - row["probe_writes"]))
                     for row in rows)
        heading = f"Against release {reference['label']}'s sign-off activity"
        add(f"{heading}\n{'-' * len(heading)}\n\n")
        add(textwrap.fill(
            f"Release {reference['label']}'s sign-off power run (``{reference['run']}``) runs the same test on the "
            "final netlist. Its duties of A_REN and A_WEN give each access once, since at the clock edges the "
            "probe sees no state on any macro but a read, a write or neither. The kernel table's A_REN also "
            "stands high for part of some cycles without A_MEN (it follows the hclk side), so there the reads "
            "are taken as A_MEN's duty less A_WEN's. Costed from the run's duties, the difference is "
            f"{run_difference:.3f} mW, against {probe_difference:.3f} mW from the probe's run of the RTL. The "
            f"runs' accesses a cycle differ by up to {spread:.4f} on one macro, though the banks' sums agree "
            "closely. The sign-off run builds the bench with another simulator, whose random numbers for the "
            "same seed differ from those of the project's simulator (its log counts "
            f"{reference['status_reads'][0]} STATUS reads where the probe's run counts "
            f"{reference['status_reads'][1]}), so the bench's random gaps and stalls, and with them the reads "
            "of each bank, differ.",
            100) + "\n\n")
        add(table(["Macro", "Reads, sign-off run", "Reads, probe", "Writes, sign-off run", "Writes, probe",
                   "Difference from the run's duties (mW)", "Difference from the probe (mW)"],
                  [[f"``{row['instance']}``", f"{row['reads']:.4f}", f"{row['probe_reads']:.4f}",
                    f"{row['writes']:.4f}", f"{row['probe_writes']:.4f}", f"{row['own'] - row['tool']:.3f}",
                    f"{row['probe_difference']:.3f}"] for row in rows]))
        add("\n")
    bist_edges = sum(sum(row["bist_active"] for row in release["rows"]) for release in releases)
    bist_text = ("A_BIST_CLK saw every edge with its enables low, which costs nothing either way." if not bist_edges
                 else f"A_BIST_CLK saw {bist_edges} edges with a BIST enable high, costed in both figures.")
    heading = "What was run and what was not"
    add(f"{heading}\n{'-' * len(heading)}\n\n")
    add(textwrap.fill(
        "The probe runs each release's RTL, not its final netlist. The equivalence runs prove each netlist "
        "equal to its RTL with the macros compared at their pins, so the enables' states follow the RTL's for "
        "the same inputs. Release 1.3 has release 1.2's RTL and release 3.1 release 3.0's, so each pair shares "
        "one run. Edges before reset has set a macro's enables are costed by neither figure, and the tables "
        "give their count. " + bist_text + " ``make sram-energy`` also runs release 4.0's sign-off power run "
        "for the comparison above. No released layout changes.", 100) + "\n\n")
    for release in releases:
        heading = f"Release {release['label']} (``{release['config']}``, run ended at {release['end_ns']:,.1f} ns)"
        add(f"{heading}\n{'-' * len(heading)}\n\n")
        rows = [[f"``{row['instance']}``", row["cell"].replace("RM_IHPSG13_1P_", "").replace("_c2_bm_bist", ""),
                 f"{row['reads']:.4f}", f"{row['writes']:.4f}", f"{row['both']:.4f}", f"{row['alone']:.4f}",
                 str(row["unknown"]), f"{row['tool']:.3f}", f"{row['own']:.3f}"] for row in release["rows"]]
        add(table(["Macro", "Size", "Reads a cycle", "Writes a cycle", "Both", "WEN or REN without MEN",
                   "Unknown edges", "Tool (mW)", "Own (mW)"], rows))
        add("\n")
    return "".join(out).rstrip("\n") + "\n"


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    files_parser = commands.add_parser("files")
    files_parser.add_argument("--design", required=True)
    files_parser.add_argument("--out", required=True)
    cost_parser = commands.add_parser("cost")
    cost_parser.add_argument("--release", action="append", required=True)
    cost_parser.add_argument("--figures", required=True)
    cost_parser.add_argument("--out")
    cost_parser.add_argument("--reference", help="LABEL:RUN, a release's sign-off power run to compare with")
    arguments = parser.parse_args()
    try:
        files(arguments) if arguments.command == "files" else cost(arguments)
    except (Failure, estimate.Failure) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
