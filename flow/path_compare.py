#!/usr/bin/env python3
"""Worst setup paths of one flow stage against sign-off's, endpoint by endpoint."""
import argparse
import os
import re
import sys
from collections import namedtuple

Row = namedtuple("Row", "section pin kind edge delay time slew cap cell")

COLUMNS = ("Fanout", "Cap", "Slew", "Delay", "Time")
FLOW_HEADER = ["endpoint", "path", "section", "pin", "kind", "edge", "delay", "time", "slew", "cap", "cell"]
NUMBER = re.compile(r"^-?\d+(\.\d*)?$")
PIN_ROW = re.compile(r"^([\^v])\s+(\S+)(?:\s+\((\S+)\))?")
SLACK_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")

# Differences of a split, as they add to sign-off's slack over the flow's
SPLIT = ("launch", "capture", "cells", "last_net", "setup", "other", "route")
SPLIT_TITLES = ("Launch clock", "Capture clock", "Data cells", "Last net", "Setup", "Uncertainty, other",
                "Route choice")


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def row_kind(description):
    if re.match(r"^clock \S+ \((rise|fall) edge\)$", description) or description in ("max_delay", "min_delay"):
        return "edge"
    if description == "clock source latency" or description.startswith("clock network delay"):
        return "latency"
    if description in ("input external delay", "output external delay"):
        return "external"
    if description == "clock uncertainty":
        return "uncertainty"
    if description == "clock reconvergence pessimism":
        return "crpr"
    if description.endswith("setup time") or description == "library recovery time":
        return "setup"
    return "other"


class Path:
    def __init__(self, startpoint, group, slack, rows):
        self.startpoint = startpoint
        self.group = group
        self.slack = slack
        self.rows = rows

    @property
    def endpoint(self):
        pins = [row for row in self.rows if row.section == "data" and row.edge]
        return pins[-1].pin if pins else None

    def pins(self, section):
        return [row for row in self.rows if row.section == section and row.edge]

    def total(self, sections, kinds):
        return sum(row.delay for row in self.rows if row.section in sections and row.kind in kinds)


# Sign-off's report

def column_ends(header, where):
    ends = {}
    for word in COLUMNS:
        at = header.find(word)
        if at < 0:
            fail(f"{where}: no {word} column in the header")
        ends[word] = at + len(word) - 1
    return ends


def report_row(line, ends, where):
    """Figures by column, and the description, of one row; None for a line without a time"""
    figures = {}
    description = ""
    for match in re.finditer(r"\S+", line):
        token = match.group()
        if not NUMBER.match(token):
            description = line[match.start():].strip()
            break
        end = match.end() - 1
        column = min(ends, key=lambda word: abs(ends[word] - end))
        if column in figures:
            fail(f"{where}: two figures under {column}")
        figures[column] = float(token)
    if "Time" not in figures:
        return None, description
    return figures, description


def read_path(lines, start, where):
    startpoint = lines[start].split(None, 1)[1].split()[0]
    group = None
    index = start + 1
    header = None
    while index < len(lines):
        line = lines[index]
        if line.startswith("Path Group:"):
            group = line.split(":", 1)[1].strip()
        elif line.lstrip().startswith("Fanout"):
            header = line
            index += 1
            break
        index += 1
    if header is None:
        fail(f"{where}:{start + 1}: the path that starts here has no column header")
    ends = column_ends(header, f"{where}:{index}")
    section = "launch"
    rows = []
    while index < len(lines):
        line = lines[index]
        at = f"{where}:{index + 1}"
        index += 1
        match = SLACK_LINE.match(line)
        if match:
            if section != "done":
                fail(f"{at}: slack before the data required time")
            return Path(startpoint, group, float(match.group(1)), rows), index
        if not line.strip() or re.match(r"^-+$", line.strip()):
            continue
        figures, description = report_row(line, ends, at)
        if figures is None:
            fail(f"{at}: unparsed line: {line.strip()[:70]}")
        if description == "data arrival time":
            if section in ("launch", "data"):
                section = "capture"
            continue
        if description == "data required time":
            section = "done"
            continue
        if section == "done":
            fail(f"{at}: unparsed line after the data required time: {line.strip()[:70]}")
        pin_row = PIN_ROW.match(description)
        if pin_row:
            edge, pin, cell = pin_row.groups()
            cell = cell or ""
            if cell == "in":
                kind = "port"
            elif "Cap" in figures:
                kind = "cell"
            else:
                kind = "net"
            if section == "launch" and kind != "net" and (pin == startpoint or pin.startswith(startpoint + "/")):
                section = "data"
            if cell in ("in", "out"):
                cell = "port"
        else:
            edge, pin, cell = "", description, ""
            kind = row_kind(description)
        rows.append(Row(section, pin, kind, edge, figures.get("Delay", 0.0), figures["Time"],
                        figures.get("Slew"), figures.get("Cap"), cell))
    fail(f"{where}: ends inside the path that starts at line {start + 1} (no slack line)")


def read_report(path):
    try:
        with open(path) as report:
            lines = report.read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    paths = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("Startpoint:"):
            found, index = read_path(lines, index, path)
            if found.endpoint is None:
                fail(f"{path}: the path from {found.startpoint} has no data pin")
            paths.append(found)
        elif not line.strip() or line.startswith("[WARNING") or line.startswith("[INFO"):
            index += 1
        else:
            fail(f"{path}:{index + 1}: unparsed line outside a path: {line.strip()[:70]}")
    if not paths:
        fail(f"{path}: no path in the report")
    return paths


def read_slacks(path, needed=True):
    """Sign-off's setup slack at every endpoint, from the facts beside its report"""
    slacks = {}
    with open(path) as facts:
        for number, line in enumerate(facts, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max":
                continue
            if len(fields) < 6:
                fail(f"{path}:{number}: a slack row with {len(fields)} fields")
            try:
                slack = float(fields[4])
            except ValueError:
                fail(f"{path}:{number}: slack {fields[4]} is not a number")
            slacks[fields[5]] = min(slack, slacks.get(fields[5], slack))
    if not slacks and needed:
        fail(f"{path}: no setup slack rows")
    return slacks


def read_derates(path):
    derates = []
    if os.path.exists(path):
        with open(path) as sdc:
            for line in sdc:
                match = re.match(r"^set_timing_derate\s+(.*\S)\s+(\S+)$", line.strip())
                if match:
                    derates.append(f"{match.group(1)} {float(match.group(2)):g}")
    return derates


class Signoff:
    def __init__(self, folder, count):
        self.folder = folder
        self.report = os.path.join(folder, "setup.rpt")
        facts = os.path.join(folder, "sta.tsv")
        self.facts = facts if os.path.exists(facts) else None
        # An early sign-off run times no path, so its folder has the facts and no report
        if not os.path.exists(self.report) and self.facts and not read_slacks(self.facts, needed=False):
            fail(f"{self.report} does not exist, and {self.facts} holds no slack: an early sign-off run "
                 "(ideal clocks, no parasitics) times no path")
        self.paths = {}
        self.group_size = 0
        report = read_report(self.report)
        for group in set(path.group for path in report):
            self.group_size = max(self.group_size, sum(1 for path in report if path.group == group))
        for path in report:
            known = self.paths.get(path.endpoint)
            if known is None or path.slack < known.slack:
                self.paths[path.endpoint] = path
        if self.facts:
            self.slacks = read_slacks(facts)
        else:
            self.slacks = {endpoint: path.slack for endpoint, path in self.paths.items()}
        self.endpoints = sorted(self.slacks, key=lambda endpoint: (self.slacks[endpoint], endpoint))[:count]
        self.derates = read_derates(os.path.join(folder, "effective.sdc"))


# The flow's TSV

class FlowPaths:
    def __init__(self, path):
        self.source = path
        self.stage = self.stage_db = ""
        self.derates = []
        self.paths = {}
        self.status = {}
        try:
            with open(path) as table:
                lines = table.read().split("\n")
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        if lines[0].split("\t") != FLOW_HEADER:
            fail(f"{path}:1: not the flow's path table (header {lines[0][:60]})")
        for number, line in enumerate(lines[1:], 2):
            if not line.strip():
                continue
            fields = (line.split("\t") + [""] * len(FLOW_HEADER))[:len(FLOW_HEADER)]
            endpoint, label, section, pin, kind, edge = fields[:6]
            try:
                delay, time, slew, cap = [float(field) if field else None for field in fields[6:10]]
            except ValueError:
                fail(f"{path}:{number}: a figure is not a number")
            key = (endpoint, label)
            if section == "stage":
                self.stage_db, self.stage = pin, kind
            elif section == "derate":
                self.derates.append(f"{pin} {delay:g}")
            elif section == "summary":
                if kind == "slack":
                    self.paths[key] = Path(pin, None, delay, [])
                    self.status[key] = "timed"
                elif kind in ("absent", "unconstrained", "nopath"):
                    self.status[key] = kind
                elif kind == "missing":
                    self.status[key] = f"missing {int(delay)} pins, first {pin}"
            elif section in ("launch", "data", "capture"):
                if key not in self.paths:
                    fail(f"{path}:{number}: a row of {endpoint} ahead of its slack")
                self.paths[key].rows.append(
                    Row(section, pin, kind, edge, delay or 0.0, time, slew, cap, fields[10]))
            else:
                fail(f"{path}:{number}: unknown section {section}")


# Comparison

def pair_rows(signoff_rows, flow_rows):
    """Flow rows under each sign-off pin row, or None where the pins differ. Sign-off's report
    leaves out the input pins, so a flow net row is folded into the next row that both show."""
    pairs = []
    pending = []
    index = 0
    for row in flow_rows:
        pending.append(row)
        expected = signoff_rows[index] if index < len(signoff_rows) else None
        if expected and (row.pin, row.edge) == (expected.pin, expected.edge):
            pairs.append((expected, pending))
            pending = []
            index += 1
        elif row.kind != "net":
            return None
    if index != len(signoff_rows) or pending:
        return None
    return pairs


def split(signoff, flow, worst_slack):
    """Sign-off's slack over the flow's, by kind of delay; None where the data pins differ"""
    data = pair_rows(signoff.pins("data"), flow.pins("data"))
    if data is None:
        return None
    clock_kinds = ("latency", "port", "cell", "net")
    parts = dict.fromkeys(SPLIT, 0.0)
    parts["launch"] = -(signoff.total(["launch"], clock_kinds) - flow.total(["launch"], clock_kinds))
    parts["capture"] = signoff.total(["capture"], clock_kinds) - flow.total(["capture"], clock_kinds)
    for signoff_row, flow_rows in data:
        difference = signoff_row.delay - sum(row.delay for row in flow_rows)
        parts["last_net" if signoff_row.kind == "net" else "cells"] -= difference
    parts["setup"] = signoff.total(["capture"], ["setup"]) - flow.total(["capture"], ["setup"])
    parts["route"] = flow.slack - worst_slack
    gap = signoff.slack - flow.slack
    parts["other"] = gap - sum(parts[name] for name in SPLIT if name not in ("other", "route"))
    explicit = (signoff.total(["capture"], ["uncertainty", "crpr", "external", "edge", "other"])
                - flow.total(["capture"], ["uncertainty", "crpr", "external", "edge", "other"])
                - signoff.total(["launch"], ["external", "edge", "other"])
                + flow.total(["launch"], ["external", "edge", "other"]))
    arcs = {"data": [], "clock": []}
    for section in ("launch", "data", "capture"):
        pairs = data if section == "data" else pair_rows(signoff.pins(section), flow.pins(section))
        for signoff_row, flow_rows in pairs or []:
            flow_delay = sum(row.delay for row in flow_rows)
            flow_net = sum(row.delay for row in flow_rows[:-1])
            arcs["data" if section == "data" else "clock"].append(
                (signoff_row.delay - flow_delay, section, signoff_row, flow_rows[-1], flow_delay, flow_net))
    for kind in arcs:
        arcs[kind].sort(key=lambda arc: -abs(arc[0]))
    resized = [signoff_row.delay - sum(row.delay for row in flow_rows) for signoff_row, flow_rows in data
               if signoff_row.kind == "cell" and signoff_row.cell != flow_rows[-1].cell]
    flow_load = sum(row.cap for row in flow.pins("data") if row.cap is not None)
    signoff_load = sum(row.cap for row in signoff.pins("data") if row.cap is not None)
    return {
        "parts": parts,
        "unexplained": parts["other"] - explicit,
        "arcs": arcs,
        "load": 100.0 * (signoff_load / flow_load - 1.0) if flow_load else None,
        "flow_nets": flow.total(["data"], ["net"]),
        "resized": resized,
        "clocks_paired": all(pair_rows(signoff.pins(section), flow.pins(section)) is not None
                             for section in ("launch", "capture")),
    }


# RST output

def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def ns(value, digits=4):
    return "" if value is None else f"{value:+.{digits}f}"


def figure(value, digits=4):
    return "" if value is None else f"{value:.{digits}f}"


def compare(signoff, flow):
    failures = []
    rows = []
    splits = {}
    for number, endpoint in enumerate(signoff.endpoints, 1):
        status = flow.status.get((endpoint, "worst"))
        if status is None:
            failures.append(f"endpoint {endpoint} is missing from the flow's TSV {flow.source}")
            continue
        if status != "timed":
            failures.append(f"endpoint {endpoint}: the flow's TSV says {status}")
            continue
        worst = flow.paths[(endpoint, "worst")]
        signoff_path = signoff.paths.get(endpoint)
        route = "no sign-off path"
        if signoff_path is not None:
            result = split(signoff_path, worst, worst.slack)
            route = "same"
            if result is None:
                route = "different route"
                route_status = flow.status.get((endpoint, "route"))
                if route_status == "timed":
                    result = split(signoff_path, flow.paths[(endpoint, "route")], worst.slack)
                    route += "; split on sign-off's" if result else "; sign-off's has other cells here"
                elif route_status:
                    route += f"; sign-off's {route_status}"
            if result:
                splits[number] = result
        signoff_slack = signoff.slacks[endpoint]
        rows.append([number, endpoint, figure(signoff_slack), figure(worst.slack),
                     ns(signoff_slack - worst.slack), worst.startpoint, route])
    return failures, rows, splits


def write_rst(signoff, flow, label, rows, splits, arc_count, out):
    title = f"Worst setup paths, flow against sign-off: {label}"
    lines = [".. Generated by flow/path_compare.py. Edit the generator, not this file.", "",
             title, "=" * len(title), ""]
    lines.append(f"The flow side is {flow.stage_db} timed as the {flow.stage} stage times it "
                 f"(flow/path_compare.tcl, table {flow.source}). The sign-off side is {signoff.report}"
                 + (f", with every endpoint's slack from {signoff.facts}." if signoff.facts else "."))
    lines.append("")
    folder = os.path.normpath(signoff.folder)
    mode = os.path.dirname(folder)
    where = ""
    if os.path.basename(os.path.dirname(mode)) == "timing":
        where = f" in mode {os.path.basename(mode)} at {os.path.basename(folder)}"
    lines.append(f"These are sign-off's {len(signoff.endpoints)} worst setup endpoints{where}. The gap is "
                 "sign-off's slack less the flow's, so a positive gap is time that the flow does not see.")
    missing = sum(1 for row in rows if row[6] == "no sign-off path")
    if missing:
        lines.append(f"Sign-off's report prints {signoff.group_size} paths a path group, so {missing} of them "
                     "have no sign-off path and only their slacks are compared.")
    lines.append("")
    lines += table(["#", "Endpoint", "Sign-off (ns)", "Flow (ns)", "Gap (ns)", "Flow's start", "Route"], rows)
    lines.append("")
    flow_worst = min(rows, key=lambda row: float(row[3]))
    apart = float(rows[0][2]) - float(flow_worst[3])
    lines.append(f"Sign-off's worst slack is {rows[0][2]} ns at 1, and the flow's over these endpoints is "
                 f"{flow_worst[3]} ns at {flow_worst[0]}, {apart:+.4f} ns apart.")
    lines.append("")

    if splits:
        lines += ["Where the gap comes from", "-" * 24, ""]
        lines.append("Each column adds to the gap as the one before. Sign-off's report prints a cell's delay "
                     "together with the net ahead of it, so the data path's cells and their input nets share a "
                     "column, and only the last net into the endpoint stands alone. Flow nets is the flow's own "
                     "net delay on the same data path, which bounds what wires alone can explain. Load is "
                     "sign-off's load on the data path's drivers against the flow's, and Other cells counts the "
                     "data path's cells that sign-off times as another size or kind than the flow, with their "
                     "share of the data cells column. Where the flow's worst path "
                     "takes another route, the split is made on sign-off's route as the flow times it, and Route "
                     "choice is what the flow's own worst route costs beyond that.")
        lines.append("")
        split_rows = []
        totals = dict.fromkeys(SPLIT, 0.0)
        for number, result in sorted(splits.items()):
            parts = result["parts"]
            for name in SPLIT:
                totals[name] += parts[name]
            load = "" if result["load"] is None else f"{result['load']:+.1f}%"
            resized = f"{len(result['resized'])}, {ns(-sum(result['resized']))}" if result["resized"] else "0"
            split_rows.append([number] + [ns(parts[name]) for name in SPLIT]
                              + [ns(result["flow_nets"]), load, resized])
        split_rows.append(["sum"] + [ns(totals[name]) for name in SPLIT] + ["", "", ""])
        lines += table(["#"] + list(SPLIT_TITLES) + ["Flow nets", "Load", "Other cells"], split_rows)
        lines.append("")
        unexplained = [number for number, result in splits.items() if abs(result["unexplained"]) > 0.001]
        if unexplained:
            lines.append("The uncertainty column differs from sign-off's uncertainty, pessimism and external "
                         f"delays by more than 1 ps at {', '.join(map(str, unexplained))}, so a row of a kind "
                         "that this comparison does not name is in those paths.")
            lines.append("")
        unpaired = [number for number, result in splits.items() if not result["clocks_paired"]]
        if unpaired:
            lines.append("The clock paths differ pin for pin at "
                         f"{', '.join(map(str, unpaired))}, so their arcs are left out below and only their "
                         "latencies are compared.")
            lines.append("")

        lines += ["Largest arc differences", "-" * 23, ""]
        lines.append(f"The {arc_count} largest differences on the data path of each split path, and the "
                     "largest on its clock paths. Difference is sign-off's delay less the flow's, and the flow's "
                     "delay holds the net ahead of the pin, given apart as Flow net.")
        lines.append("")
        arc_rows = []
        for number, result in sorted(splits.items()):
            for difference, section, signoff_row, flow_row, flow_delay, flow_net in \
                    result["arcs"]["data"][:arc_count] + result["arcs"]["clock"][:1]:
                cell = signoff_row.cell
                if flow_row.cell != cell:
                    cell += f" / {flow_row.cell}"
                load = f"{figure(signoff_row.cap, 1)} / {figure(flow_row.cap, 1)}" if signoff_row.cap else ""
                arc_rows.append([number, section, signoff_row.pin, cell, figure(signoff_row.delay),
                                 figure(flow_delay), figure(flow_net), ns(difference),
                                 load,
                                 f"{figure(signoff_row.slew)} / {figure(flow_row.slew)}"])
        lines += table(["#", "Section", "Pin", "Cell", "Sign-off", "Flow", "Flow net", "Difference",
                        "Load (fF)", "Slew (ns)"], arc_rows)
        lines.append("")

    lines += ["Derates", "-" * 7, ""]
    lines.append(f"Sign-off: {', '.join(signoff.derates) or 'none found in effective.sdc'}. "
                 f"Flow: {', '.join(flow.derates) or 'none'}.")
    lines.append("")
    with open(out, "w") as rst:
        rst.write("\n".join(lines))


def select(args):
    signoff = Signoff(args.signoff, args.count)
    with open(args.endpoints, "w") as endpoints:
        endpoints.write("".join(endpoint + "\n" for endpoint in signoff.endpoints))
    routes = 0
    with open(args.routes, "w") as table:
        for endpoint in signoff.endpoints:
            path = signoff.paths.get(endpoint)
            if path is None:
                continue
            launch = path.pins("launch")
            data = path.pins("data")
            start = data[0].pin if data[0].kind == "port" else launch[-1].pin if launch else None
            if start is None:
                continue
            steps = [row.edge + row.pin for row in data if row.pin != start]
            table.write("\t".join([endpoint, start] + steps) + "\n")
            routes += 1
    print(f"path compare: {len(signoff.endpoints)} endpoints to {args.endpoints}, "
          f"{routes} sign-off routes to {args.routes}")


def compare_command(args):
    signoff = Signoff(args.signoff, args.count)
    flow = FlowPaths(args.flow)
    failures, rows, splits = compare(signoff, flow)
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    write_rst(signoff, flow, args.label, rows, splits, args.arcs, args.out)
    for row in rows:
        print(f"{row[0]:>3} {row[2]:>8} {row[3]:>8} {row[4]:>8}  {row[6]}  {row[1]}")
    print(f"path compare: {args.out} written")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    chooser = commands.add_parser("select", help="list sign-off's worst endpoints and their routes for the flow")
    chooser.add_argument("--signoff", required=True, help="sign-off's timing folder of one mode and corner")
    chooser.add_argument("--count", type=int, default=10)
    chooser.add_argument("--endpoints", required=True, help="endpoint list to write, one pin a line")
    chooser.add_argument("--routes", required=True, help="sign-off's routes to write, one endpoint a line")
    comparer = commands.add_parser("compare", help="compare the flow's TSV with sign-off's report")
    comparer.add_argument("--signoff", required=True, help="sign-off's timing folder of one mode and corner")
    comparer.add_argument("--count", type=int, default=10)
    comparer.add_argument("--flow", required=True, help="the TSV of flow/path_compare.tcl")
    comparer.add_argument("--label", default="", help="the title's name for the stage and layout")
    comparer.add_argument("--arcs", type=int, default=3, help="largest arc differences shown per path")
    comparer.add_argument("--out", required=True, help="RST file to write")
    args = parser.parse_args()
    try:
        if args.command == "select":
            select(args)
            return 0
        return compare_command(args)
    except Failure as failure:
        print(f"FAIL: {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
