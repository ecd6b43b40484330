#!/usr/bin/env python3
"""Hand-off views of two releases: checksums, and the port timing of their Liberty models."""

import argparse
import hashlib
import os
import re
import sys

VIEWS = ["{top}.gds", "{top}.lef", "{top}.v", "{top}_slow.lib", "{top}_fast.lib", "{top}.func.sdc",
         "{top}.shift.sdc", "{top}.slow.spef", "{top}.typ.spef", "{top}.fast.spef"]
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint",
          "fall_constraint")


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def liberty_arcs(path):
    """(pin, related pin, timing type, table) -> values of every timing table in a Liberty file."""
    arcs = {}
    pin = related = kind = table = None
    depth = 0
    pin_depth = timing_depth = None
    values = []
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", stripped)
            if match:
                pin, pin_depth = match.group(1), depth
            elif re.match(r"timing\s*\(\s*\)\s*\{", stripped):
                related, kind, timing_depth = None, "combinational", depth
            elif timing_depth is not None:
                match = re.match(r"related_pin\s*:\s*\"?([^\";]+)\"?\s*;", stripped)
                if match:
                    related = match.group(1)
                match = re.match(r"timing_type\s*:\s*\"?([^\";]+)\"?\s*;", stripped)
                if match:
                    kind = match.group(1)
                match = re.match(r"(\w+)\s*\(", stripped)
                if match and match.group(1) in TABLES:
                    table, values = match.group(1), []
            if table is not None and stripped.startswith("values") or (table is not None and values and "\"" in stripped):
                values += [float(number) for number in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", stripped.split("values")[-1])]
            depth += line.count("{") - line.count("}")
            if table is not None and stripped.endswith("}") and values:
                arcs[(pin, related, kind, table)] = values
                table, values = None, []
            if timing_depth is not None and depth <= timing_depth:
                timing_depth = None
            if pin_depth is not None and depth <= pin_depth:
                pin, pin_depth = None, None
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="tdi_corrector")
    parser.add_argument("before", help="views folder of the earlier release")
    parser.add_argument("after", help="views folder of the later release")
    args = parser.parse_args()

    print(f"{'view':28s} {'before':16s} {'after':16s} result")
    for view in VIEWS:
        name = view.format(top=args.top)
        paths = [os.path.join(folder, name) for folder in (args.before, args.after)]
        missing = [path for path in paths if not os.path.exists(path)]
        if missing:
            sys.exit(f"compare_views: missing {', '.join(missing)}")
        sums = [checksum(path) for path in paths]
        result = "unchanged" if sums[0] == sums[1] else "changed"
        print(f"{name:28s} {sums[0][:16]} {sums[1][:16]} {result}")

    for corner in ("slow", "fast"):
        name = f"{args.top}_{corner}.lib"
        before, after = (liberty_arcs(os.path.join(folder, name)) for folder in (args.before, args.after))
        if not before or not after:
            sys.exit(f"compare_views: no timing tables read from {name}")
        only = set(before) ^ set(after)
        differences = []
        for arc in set(before) & set(after):
            if len(before[arc]) != len(after[arc]):
                only.add(arc)
                continue
            differences.append((max(abs(a - b) for a, b in zip(before[arc], after[arc])), arc))
        differences.sort(key=lambda item: (-item[0], str(item[1])))
        changed = sum(1 for difference, _ in differences if difference > 0)
        print(f"{name}: {len(before)} and {len(after)} timing tables, {len(only)} in one model only, "
              f"{changed} with another value")
        for difference, arc in differences[:5]:
            if difference > 0:
                print(f"  {difference * 1000:5.1f} ps  {arc[0]} from {arc[1]}, {arc[2]}, {arc[3]}")
        for arc in sorted(only, key=str)[:10]:
            print(f"  in one model only: {arc}")


if __name__ == "__main__":
    main()
