"""Worst setup and hold paths of a sign-off run, as an RST table file."""

import argparse
import math
import re
import sys
from pathlib import Path

# Row kinds of the sign-off timing facts, of which slack, sink and sdc rows are read
KNOWN_ROWS = {"slack", "worst", "sink", "register", "width", "sdc", "call", "cell", "cell_arc",
              "port", "macro_pin", "diode", "clock", "reference", "nearest", "loaded", "end",
              "unannotated", "no_view", "pin_latency", "warning", "included", "derived", "origin",
              "pad"}
EXCEPTIONS = {"set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path"}
ASYNCHRONOUS = {"recovery", "removal"}
PATH_DELAY = "path delay"
SLACK_DIGITS = 4


class Unparsed(Exception):
    pass


def fail(message):
    sys.exit(f"FAIL: {message}")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unparsed(f"{where}: '{text}' is no number") from None
    if not math.isfinite(value):
        raise Unparsed(f"{where}: '{text}' is no finite number")
    return value


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def objects(text, where):
    match = re.fullmatch(r"(clocks|ports|pins):(\S+)", text)
    if not match:
        raise Unparsed(f"{where}: cannot read the object list '{text}'")
    return match.group(1), match.group(2)


class PathException:
    """A path delay exception: its side and the -from and -to objects it names."""

    def __init__(self, words, where):
        self.command = words[0]
        self.side = {"set_max_delay": "max", "set_min_delay": "min"}.get(self.command)
        self.start = self.end = None
        at = 1
        while at < len(words):
            word = words[at]
            if word in ("-from", "-to"):
                if at + 1 >= len(words):
                    raise Unparsed(f"{where}: {word} without objects")
                kind = objects(words[at + 1], where)
                if word == "-from":
                    self.start = kind
                else:
                    self.end = kind
                at += 2
            elif word in ("-ignore_clock_latency", "-setup", "-hold", "-start", "-end"):
                at += 1
            elif re.fullmatch(r"-?[0-9.]+(e-?[0-9]+)?", word) and at == len(words) - 1:
                at += 1
            else:
                raise Unparsed(f"{where}: {self.command} with '{word}' is not read here")

    def covers(self, path):
        return self.matches(self.start, path.launch, path.start) and self.matches(self.end, path.capture, path.end)

    @staticmethod
    def matches(named, clock, pin):
        if named is None:
            return True
        kind, name = named
        if kind == "clocks":
            return clock == name
        return pin == name or instance_of(pin) == name


class TimingPath:
    def __init__(self, side, check, slack, end, start):
        self.side, self.check, self.slack, self.end, self.start = side, check, slack, end, start
        self.launch = self.capture = self.group = None

    def key(self):
        return (round(self.slack, 6), self.end, self.start)


class Corner:
    """The timing facts of one mode at one corner."""

    def __init__(self, folder, siblings):
        self.folder = folder
        self.paths = []
        self.sinks = {}
        self.input_clocks = {}
        self.output_clocks = {}
        self.exceptions = []
        self.read_facts(folder / "sta.tsv")
        self.reports = {"max": self.read_report(folder / "setup.rpt"), "min": self.read_report(folder / "hold.rpt")}

        # Clocks of macros and other non-sinks, from the path headers of every corner of the mode
        self.report_clocks = {}
        for sibling in siblings:
            for name in ("setup.rpt", "hold.rpt"):
                for entry in self.reports_of(sibling / name):
                    for pin, clock in (entry["start"], entry["start_clock"]), (entry["end"], entry["end_clock"]):
                        if clock:
                            self.report_clocks.setdefault(pin, set()).add(clock)

        for path in self.paths:
            self.classify(path)
        self.compare()

    def reports_of(self, report):
        if report.parent == self.folder:
            return self.reports["max" if report.name == "setup.rpt" else "min"]
        return self.read_report(report)

    def read_facts(self, tsv):
        if not tsv.is_file():
            fail(f"no timing facts at {tsv}")
        ended = False
        with tsv.open() as facts:
            for line_number, line in enumerate(facts, 1):
                where = f"{tsv}:{line_number}"
                words = line.rstrip("\n").split("\t")
                kind = words[0]
                if kind not in KNOWN_ROWS:
                    raise Unparsed(f"{where}: unknown row '{kind}'")
                if kind == "end":
                    ended = True
                elif kind == "slack":
                    if len(words) != 7 or words[1] not in ("max", "min"):
                        raise Unparsed(f"{where}: a slack row has 7 fields, max or min")
                    self.paths.append(TimingPath(words[1], words[2], number(words[4], where), words[5], words[6]))
                elif kind == "sink":
                    if len(words) != 4:
                        raise Unparsed(f"{where}: a sink row has 4 fields")
                    self.sinks.setdefault(instance_of(words[2]), set()).add(words[1])
                elif kind == "sdc":
                    self.read_constraint(words[1:], where)
        if not ended:
            raise Unparsed(f"{tsv}: no closing 'end' row, so the file is cut short")
        if not self.paths:
            raise Unparsed(f"{tsv}: no slack rows")

    def read_constraint(self, words, where):
        command = words[0] if words else ""
        if command in ("set_input_delay", "set_output_delay"):
            if "-clock" not in words or not words[-1].startswith("ports:"):
                raise Unparsed(f"{where}: {command} without a clock or a port")
            clock = objects(words[words.index("-clock") + 1], where)[1]
            table = self.input_clocks if command == "set_input_delay" else self.output_clocks
            table.setdefault(words[-1][len("ports:"):], set()).add(clock)
        elif command in EXCEPTIONS:
            exception = PathException(words, where)
            if exception.side:
                self.exceptions.append(exception)
        elif command == "group_path":
            raise Unparsed(f"{where}: group_path is not read here")

    def read_report(self, report):
        if not report.is_file():
            fail(f"no path report at {report}")
        entries = []
        entry = None
        continued = None
        with report.open() as text:
            for line_number, line in enumerate(text, 1):
                where = f"{report}:{line_number}"
                if match := re.match(r"(Startpoint|Endpoint): (\S+)(?: \((.*)\))?$", line):
                    if match.group(1) == "Startpoint":
                        if entry is not None:
                            raise Unparsed(f"{where}: a path without its slack line")
                        entry = {"start": match.group(2), "start_clock": None, "end_clock": None}
                        continued = "start"
                    else:
                        if entry is None:
                            raise Unparsed(f"{where}: an endpoint before its startpoint")
                        entry["end"] = match.group(2)
                        continued = "end"
                    if match.group(3):
                        entry[f"{continued}_clock"] = self.clock_words(match.group(3))
                        continued = None
                elif continued and (match := re.match(r"\s+\((.*)\)$", line)):
                    entry[f"{continued}_clock"] = self.clock_words(match.group(1))
                    continued = None
                elif match := re.match(r"Path Group: (.+)$", line):
                    if entry is None or "end" not in entry:
                        raise Unparsed(f"{where}: a path group outside a path")
                    entry["group"] = match.group(1).strip()
                    continued = None
                elif match := re.match(r"\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$", line):
                    if entry is None or "group" not in entry:
                        raise Unparsed(f"{where}: a slack line outside a path")
                    entry["slack"] = float(match.group(1))
                    entries.append(entry)
                    entry = None
                else:
                    continued = None
        if entry is not None:
            raise Unparsed(f"{report}: the last path has no slack line")
        if not entries:
            raise Unparsed(f"{report}: no path")
        return entries

    @staticmethod
    def clock_words(text):
        match = re.search(r"clocked by (\S+)\)?$", text) or re.search(r"clock (\S+)$", text)
        return match.group(1) if match else None

    def clock_of(self, pin, ports):
        name = instance_of(pin)
        if "/" not in pin:
            found = ports.get(pin, set())
        else:
            found = self.sinks.get(name) or self.report_clocks.get(name, set()) or self.wrapper_clocks(name)
        if len(found) > 1:
            raise Unparsed(f"{self.folder}: {pin} is on several clocks ({', '.join(sorted(found))})")
        return next(iter(found)) if found else None

    def wrapper_clocks(self, name):
        """An SRAM macro has no sink row; it runs on the clock of its wrapper's own registers."""
        match = re.match(r"(.+)\.g_macro\.u_macro$", name)
        if not match:
            return set()
        prefix = match.group(1) + "."
        return set().union(*[clocks for sink, clocks in self.sinks.items()
                             if sink.startswith(prefix) and ".g_macro." not in sink] or [set()])

    def classify(self, path):
        path.launch = self.clock_of(path.start, self.input_clocks)
        path.capture = self.clock_of(path.end, self.output_clocks)
        if any(exception.side == path.side and exception.covers(path) for exception in self.exceptions):
            path.group = PATH_DELAY
        elif path.check in ASYNCHRONOUS:
            path.group = "asynchronous"
        elif path.check in ("setup", "hold", "output setup", "output hold"):
            path.group = path.capture

    def named(self, paths):
        """The group of every path asked for must be known, from the facts or from the reports."""
        for path in paths:
            if path.group is None:
                raise Unparsed(f"{self.folder}: no path group for the {path.check} path {path.start} to {path.end},"
                               " whose clock is neither in the facts nor in the reports")
        return paths

    def worst(self, side, count=None, group=None):
        chosen = [path for path in self.paths if path.side == side and group in (None, path.group)]
        chosen.sort(key=TimingPath.key)
        return chosen if count is None else chosen[:count]

    def compare(self):
        """Every path in the reports must be found here in the same group, and each group's worst must agree.

        A path whose clock the facts do not give takes its group from the report."""
        for side, report in self.reports.items():
            for entry in report:
                found = [path for path in self.paths if path.side == side and self.same(entry, path)]
                if not found:
                    raise Unparsed(f"{self.folder}: the report's {entry['group']} path {entry['start']} to"
                                   f" {entry['end']} ({entry['slack']:+.4f} ns) is not in the facts")
                for path in found:
                    if path.group is None:
                        path.group = entry["group"]
                if entry["group"] not in {path.group for path in found}:
                    raise Unparsed(f"{self.folder}: the report puts {entry['start']} to {entry['end']} in"
                                   f" {entry['group']}, the facts in {sorted(str(path.group) for path in found)}")
            groups = {entry["group"] for entry in report}
            ours = {path.group for path in self.paths if path.side == side and path.group}
            if not ours <= groups:
                raise Unparsed(f"{self.folder}: {side} groups {sorted(ours - groups)} are not in the report")
            for group in groups:
                first = next(entry for entry in report if entry["group"] == group)
                if abs(first["slack"] - self.worst(side, 1, group)[0].slack) > 0.5 * 10 ** -SLACK_DIGITS + 1e-9:
                    raise Unparsed(f"{self.folder}: worst {group} {side} slack differs from the report")

    @staticmethod
    def same(entry, path):
        return (entry["start"] in (path.start, instance_of(path.start))
                and entry["end"] in (path.end, instance_of(path.end))
                and abs(entry["slack"] - path.slack) <= 0.5 * 10 ** -SLACK_DIGITS + 1e-9)


def corner(run, mode, prefix):
    folder = run / "timing" / mode
    siblings = sorted(path for path in folder.iterdir() if path.is_dir()) if folder.is_dir() else []
    found = [path for path in siblings if path.name.startswith(f"{prefix}_")]
    if len(found) != 1:
        fail(f"expected one {prefix} corner under {folder}, found {len(found)}")
    return Corner(found[0], siblings)


def table(paths, title, ranked=True):
    heads = (["Rank"] if ranked else []) + ["Slack (ns)", "Group", "Check", "Startpoint", "Endpoint"]
    widths = ([6] if ranked else []) + [9, 10, 10, 32, 33]
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    rows = [heads]
    for rank, path in enumerate(paths, 1):
        rows.append(([str(rank)] if ranked else [])
                    + [f"{path.slack:+.3f}", path.group, path.check, f"``{path.start}``", f"``{path.end}``"])
    for row in rows:
        lines += [f"   * - {row[0]}"] + [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def section(title, mark):
    return [title, mark * len(title), ""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", nargs="?", default="build/signoff", help="sign-off run folder")
    parser.add_argument("-o", "--output", required=True, help="RST file to write")
    parser.add_argument("--count", type=int, default=10)
    args = parser.parse_args()
    run = Path(args.run)
    if not run.is_dir():
        fail(f"no sign-off run folder {run}")

    try:
        func_slow = corner(run, "func", "slow")
        func_fast = corner(run, "func", "fast")
        shift_slow = corner(run, "shift", "slow")
        shift_fast = corner(run, "shift", "fast")
        chosen = {
            "func setup": func_slow.named(func_slow.worst("max", args.count)),
            "func hold": func_fast.named(func_fast.worst("min", args.count)),
            "shift setup": shift_slow.named(shift_slow.worst("max", 1)),
            "shift hold": shift_fast.named(shift_fast.worst("min", 1)),
        }
    except Unparsed as problem:
        fail(str(problem))

    title = f"Worst paths of {run.name}"
    lines = [f".. Generated by checks/worst_paths.py from {run}. Edit the generator, not this file.", ""]
    lines += [title, "=" * len(title), ""]
    lines += [f"This file was generated by ``checks/worst_paths.py`` from the sign-off timing reports in"
              f" ``{run}``. Slacks are in ns, with the specification's uncertainties and 5% derates, and the"
              " group is the timer's path group.", ""]

    lines += section("Function mode", "-")
    lines += table(chosen["func setup"], f"{args.count} worst setup paths, func, {func_slow.folder.name}")
    lines += table(chosen["func hold"], f"{args.count} worst hold paths, func, {func_fast.folder.name}")
    for facts, side, word in (func_slow, "max", "setup"), (func_fast, "min", "hold"):
        groups = sorted({path.group for path in facts.paths if path.side == side and path.group})
        lines += table([facts.worst(side, 1, group)[0] for group in groups],
                       f"Worst {word} path of each group, func, {facts.folder.name}", ranked=False)

    lines += section("Shift mode", "-")
    lines += table(chosen["shift setup"], f"Worst setup path, shift, {shift_slow.folder.name}", ranked=False)
    lines += table(chosen["shift hold"], f"Worst hold path, shift, {shift_fast.folder.name}", ranked=False)

    Path(args.output).write_text("\n".join(lines).rstrip("\n") + "\n")
    for name, paths in chosen.items():
        path = paths[0]
        print(f"{name}: worst {path.slack:+.3f} ns ({path.group}) {path.start} -> {path.end}")
    print(f"wrote {args.output}")


if __name__ == "__main__":
    main()
