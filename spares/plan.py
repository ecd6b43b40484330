#!/usr/bin/env python3
"""Spare-cell groups for release 1.2's routed layout: where each group stands and what it holds.

Reads the routed DEF and the cell LEF, and writes the plan as Tcl for the insertion stage and as
JSON for the spare check. Groups beside the named control units come first, then groups are added
where the most registers are still out of reach, until every register is within reach.
"""

import argparse
import bisect
import json
import re
import statistics
import sys

# Kinds of a group: master, count
GROUP_KINDS = [
    ("sg13g2_inv_1", 2),
    ("sg13g2_buf_2", 1),
    ("sg13g2_nand2_1", 2),
    ("sg13g2_nor2_1", 2),
    ("sg13g2_a21oi_1", 1),
    ("sg13g2_o21ai_1", 1),
    ("sg13g2_mux2_1", 1),
    ("sg13g2_xor2_1", 1),
    ("sg13g2_sdfrbpq_1", 2),
    ("sg13g2_slgcp_1", 1),
    ("sg13g2_dlygate4sd3_1", 1),
    ("sg13g2_tiehi", 1),
]

# Inputs of each spare kind, all tied low
SPARE_INPUTS = {
    "sg13g2_inv_1": ["A"],
    "sg13g2_buf_2": ["A"],
    "sg13g2_nand2_1": ["A", "B"],
    "sg13g2_nor2_1": ["A", "B"],
    "sg13g2_a21oi_1": ["A1", "A2", "B1"],
    "sg13g2_o21ai_1": ["A1", "A2", "B1"],
    "sg13g2_mux2_1": ["A0", "A1", "S"],
    "sg13g2_xor2_1": ["A", "B"],
    "sg13g2_sdfrbpq_1": ["D", "SCD", "SCE", "CLK", "RESET_B"],
    "sg13g2_slgcp_1": ["GATE", "SCE", "CLK"],
    "sg13g2_dlygate4sd3_1": ["A"],
    "sg13g2_tiehi": [],
}

TIE_MASTER = "sg13g2_tielo"
TIE_FANOUT = 8
REGISTER_MASTERS = re.compile(r"sg13g2_(sdfrbpq|dfrbp)")
FILL_MASTER = re.compile(r"sg13g2_fill_\d+")

# Control units that each get a group of their own beside them: name, register pattern
ANCHORS = [
    ("sequencer", r"u_sequencer\.(?!counter_q|u_\w+_sync)"),
    ("register file and counters", r"u_ahb_regs\.(?!u_\w+_sync|g_events_sync)|u_sequencer\.counter_q"),
    ("kernel table control", r"u_kernel_table\.(?!u_table_req_sync)"),
    ("lane 0 control", r"u_datapath\.u_x_interp\.g_lane\[0\]\.ctl_"),
    ("lane 1 control", r"u_datapath\.u_x_interp\.g_lane\[1\]\.ctl_"),
    ("lane 2 control", r"u_datapath\.u_x_interp\.g_lane\[2\]\.ctl_"),
    ("lane 3 control", r"u_datapath\.u_x_interp\.g_lane\[3\]\.ctl_"),
]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = None
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS", start)
    cells = []
    pattern = re.compile(r"^\s*- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
    for match in pattern.finditer(text, start, end):
        name, master, _, x, y, orient = match.groups()
        cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        site, x, y, orient, count, step = match.groups()
        rows.append((int(y) / units, int(x) / units, int(count) * int(step) / units))
    return die, cells, rows


def count_cells(path):
    pattern = re.compile(r"^\s*sg13g2_\w+\s+\S+\s*\(", re.M)
    return len(pattern.findall(open(path).read()))


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--synth-netlist", required=True,
                        help="synthesized netlist, whose standard cells set the number of spares")
    parser.add_argument("--reach", type=float, default=250.0)
    parser.add_argument("--plan-reach", type=float, default=220.0,
                        help="reach from a group's centre while planning, leaving room for its spread")
    parser.add_argument("--share", type=float, default=0.015)
    parser.add_argument("--step", type=float, default=10.0)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--free-space", action="store_true",
                        help="take room from the rows' free sites, for a placed DEF without fill")
    parser.add_argument("--clocked-registers", action="store_true",
                        help="spare registers go on the clock, reset and scan nets; D alone is tied")
    args = parser.parse_args()
    spare_inputs = dict(SPARE_INPUTS)
    if args.clocked_registers:
        spare_inputs["sg13g2_sdfrbpq_1"] = ["D"]

    sizes = read_lef_sizes(args.lef)
    synth_cells = count_cells(args.synth_netlist)
    if synth_cells == 0:
        sys.exit("spare plan: no standard cells in the synthesized netlist")
    die, cells, rows = read_def(args.def_file)
    row_height = sizes["sg13g2_inv_1"][1]

    # Register centres
    registers = []
    for name, master, x, y, _ in cells:
        if REGISTER_MASTERS.match(master):
            width, height = sizes[master]
            registers.append((name, x + width / 2, y + height / 2))
    if not registers:
        sys.exit("spare plan: no registers in the DEF")

    # Fill runs on each row: list of (x0, x1)
    fill_by_row = {}
    for name, master, x, y, _ in cells:
        if FILL_MASTER.fullmatch(master):
            fill_by_row.setdefault(round(y, 3), []).append((x, x + sizes[master][0]))

    # Without fill, the free sites of each row stand in for it
    if args.free_space:
        taken = {}
        for name, master, x, y, _ in cells:
            if master in sizes and sizes[master][1] <= row_height + 1e-6:
                taken.setdefault(round(y, 3), []).append((x, x + sizes[master][0]))
        for y, x0, length in rows:
            edge = x0
            for a, b in sorted(taken.get(round(y, 3), [])):
                if b <= x0 or a >= x0 + length:
                    continue
                if a > edge + 1e-6:
                    fill_by_row.setdefault(round(y, 3), []).append((edge, a))
                edge = max(edge, b)
            if x0 + length > edge + 1e-6:
                fill_by_row.setdefault(round(y, 3), []).append((edge, x0 + length))
    runs = []
    for y, pieces in fill_by_row.items():
        pieces.sort()
        start, end = pieces[0]
        for x0, x1 in pieces[1:]:
            if abs(x0 - end) < 1e-6:
                end = x1
            else:
                runs.append((y, start, end))
                start, end = x0, x1
        runs.append((y, start, end))

    # A candidate centre needs room for its group within a small window: every flop in a run of
    # its own width, and the group's total width in runs nearby
    group_masters = [master for master, count in GROUP_KINDS for _ in range(count)]
    tie_count = -(-sum(len(spare_inputs[m]) for m in group_masters) // TIE_FANOUT)
    group_masters += [TIE_MASTER] * tie_count
    group_width = sum(sizes[m][0] for m in group_masters)
    widest = max(sizes[m][0] for m in group_masters)
    window_x = 30.0
    window_y = 4 * row_height

    rows_by_y = {}
    for y, x0, x1 in runs:
        rows_by_y.setdefault(y, []).append((x0, x1))
    for pieces in rows_by_y.values():
        pieces.sort()
    row_starts = {y: [x0 for x0, _ in pieces] for y, pieces in rows_by_y.items()}

    def room(cx, cy):
        total = 0.0
        wide = 0
        for y, pieces in rows_by_y.items():
            if abs(y + row_height / 2 - cy) > window_y:
                continue
            first = max(0, bisect.bisect_left(row_starts[y], cx - window_x) - 1)
            for x0, x1 in pieces[first:]:
                if x0 >= cx + window_x:
                    break
                a = max(x0, cx - window_x)
                b = min(x1, cx + window_x)
                if b > a:
                    total += b - a
                    if b - a >= widest:
                        wide += 1
        return total >= 1.5 * group_width and wide >= 2

    core = (min(x for _, x, _ in rows), min(y for y, _, _ in rows),
            max(x + length for _, x, length in rows), max(y for y, _, _ in rows) + row_height)
    candidates = []
    x = core[0] + args.step
    while x < core[2]:
        y = core[1] + args.step
        while y < core[3]:
            candidates.append((x, y))
            y += args.step
        x += args.step
    candidates = [c for c in candidates if room(*c)]
    if not candidates:
        sys.exit("spare plan: no free room for a group")

    # Groups beside the control units
    groups = []
    for label, pattern in ANCHORS:
        regex = re.compile(pattern)
        members = [(x, y) for name, x, y in registers if regex.match(name)]
        if not members:
            sys.exit(f"spare plan: no registers for {label}")
        anchor = (statistics.median(x for x, _ in members), statistics.median(y for _, y in members))
        centre = min(candidates, key=lambda c: (manhattan(c, anchor), c))
        groups.append({"label": label, "anchor": [round(anchor[0], 2), round(anchor[1], 2)],
                       "registers": len(members), "centre": list(centre)})

    # Groups where the most registers are still out of reach
    def uncovered():
        return [r for r in registers
                if all(manhattan((r[1], r[2]), g["centre"]) > args.plan_reach for g in groups)]

    left = uncovered()
    while left:
        best = max(candidates, key=lambda c: (sum(manhattan((r[1], r[2]), c) <= args.plan_reach for r in left),
                                              -c[0], -c[1]))
        reached = sum(manhattan((r[1], r[2]), best) <= args.plan_reach for r in left)
        if reached == 0:
            sys.exit(f"spare plan: {len(left)} registers beyond any free room, first {left[0][0]}")
        groups.append({"label": f"reach ({reached} registers)", "centre": list(best)})
        left = uncovered()

    # Groups added for reach that later groups made needless are dropped, the last added first
    for group in [g for g in groups if g["label"].startswith("reach")][::-1]:
        rest = [g for g in groups if g is not group]
        if all(any(manhattan((r[1], r[2]), g["centre"]) <= args.plan_reach for g in rest) for r in registers):
            groups = rest

    # Enough spares for the share of the synthesized cells, in whole groups
    spares_per_group = sum(count for _, count in GROUP_KINDS)
    needed = -(-int(round(args.share * synth_cells * 1000)) // 1000)
    while spares_per_group * len(groups) < needed:
        best = max(candidates, key=lambda c: (min(manhattan(c, g["centre"]) for g in groups), -c[0], -c[1]))
        groups.append({"label": "share", "centre": list(best)})

    # Cells and tie nets of each group
    for index, group in enumerate(groups):
        group["name"] = f"spare_g{index:02d}"
        spares = []
        for master, count in GROUP_KINDS:
            kind = re.sub(r"_\d+$", "", master.replace("sg13g2_", ""))
            for number in range(count):
                spares.append({"name": f"{group['name']}_{kind}_{number}", "master": master})
        ties = [{"name": f"{group['name']}_tielo_{n}", "master": TIE_MASTER, "net": f"{group['name']}_lo{n}"}
                for n in range(tie_count)]
        loads = [(spare, pin) for spare in spares for pin in spare_inputs[spare["master"]]]
        for number, (spare, pin) in enumerate(loads):
            spare.setdefault("ties", {})[pin] = ties[number // TIE_FANOUT]["net"]
        group["spares"] = spares
        group["ties"] = ties

    plan = {
        "reach": args.reach,
        "synth_cells": synth_cells,
        "share": args.share,
        "kinds": [[master, count] for master, count in GROUP_KINDS],
        "tie_master": TIE_MASTER,
        "tie_fanout": TIE_FANOUT,
        "fanout_limit": TIE_FANOUT,
        "groups": groups,
    }
    if args.clocked_registers:
        plan["clocked_registers"] = True
    with open(args.json, "w") as out:
        json.dump(plan, out, indent=1)
        out.write("\n")

    with open(args.tcl, "w") as out:
        source = "a placed DEF" if args.free_space else "release 1.2's routed DEF"
        out.write(f"# Spare groups, written by spares/plan.py from {source}\n")
        out.write("set spare_groups {\n")
        for group in groups:
            cells = [[t["name"], t["master"], {"L_LO": t["net"]}] for t in group["ties"]]
            cells += [[s["name"], s["master"], s.get("ties", {})] for s in group["spares"]]
            cell_text = " ".join("{%s %s {%s}}" % (name, master, " ".join(f"{p} {n}" for p, n in pins.items()))
                                 for name, master, pins in cells)
            out.write("  {%s %.2f %.2f {%s}}\n" % (group["name"], group["centre"][0], group["centre"][1], cell_text))
        out.write("}\n")

    total = spares_per_group * len(groups)
    print(f"spare plan: {len(groups)} groups, {total} spares ({100.0 * total / synth_cells:.2f}% of "
          f"{synth_cells} synthesized cells) and {tie_count * len(groups)} tie cells, "
          f"{len(candidates)} candidate centres, {len(registers)} registers")
    for group in groups:
        print(f"  {group['name']} at ({group['centre'][0]:.0f}, {group['centre'][1]:.0f}) um: {group['label']}")


if __name__ == "__main__":
    main()
