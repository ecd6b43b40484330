#!/usr/bin/env python3
"""Spare check on a routed DEF and its netlist.

Every group of the plan holds each kind in full, every spare input is on a tie cell of its own
group, no spare output is connected, every spare stands as inserted (same master, place and
orientation, fixed), every register is within reach of a complete group, and the spares reach
their share of the synthesized cells. Prints FAIL lines and exits 1 on any miss.

With --used, after a metal-only ECO, the spares that the ECO's list names may leave their ties
for the listed nets, and the groups and reach that are left for the next ECO are reported.

When the plan puts the spare registers on the trees (clocked_registers, or --clocked-registers),
only their D is tied: CLK must come from clk with no clock gate, RESET_B from the reset tree,
SCE from scan_en, and SCD and Q must lie on a scan chain. A group may then lack room on the
trees nearby, which is noted, but a group whose spare registers are off the trees needs it.

With --gated-registers the clk registers of a group take their clock from the group's own spare
clock gate instead, through clock buffers at most. The gate's CLK must be on a free clk leaf and
its SCE on scan_en. Its GATE must hang straight on the Q of the group's sdfrbpq_1, which sits
behind the same gate with D on a tie-low of the group and RESET_B on the reset tree, so that
reset closes the gate and the first clock after a scan load closes it again. A tied GATE is a
miss, because the timer then takes the group's registers for unclocked. Besides GATE that Q may
only drive the next scan input. An ECO opens the gate by moving GATE onto a tie-high of the
group, which must be there.
"""

import argparse
import json
import re
import sys

REGISTER_MASTERS = re.compile(r"sg13g2_(sdfrbpq|dfrbp)")
FILL_MASTER = re.compile(r"sg13g2_(fill|decap)_\d+")
TIE_MASTERS = ("sg13g2_tielo", "sg13g2_tiehi")
TREE_PINS = ("CLK", "RESET_B", "SCE", "SCD", "Q")
BUFFERS = re.compile(r"sg13g2_(buf|inv)_")
CLOCK_GATES = re.compile(r"sg13g2_s?lgcp")
GATE_PINS = ("CLK", "SCE", "GATE", "GCLK")
DELAYS = re.compile(r"sg13g2_(buf|inv|dlygate4sd\d)_")
# The database's orientation names as the DEF writes them
DEF_ORIENT = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S", "R90": "W", "MXR90": "FW", "MYR90": "FE", "R270": "E"}


class CheckError(Exception):
    pass


def read_lef(paths):
    """Size and pin directions of each macro."""
    sizes, directions = {}, {}
    macro = pin = None
    for line in (line for path in paths for line in open(path)):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            directions[macro] = {}
        elif macro and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))
        elif macro and words[0] == "PIN":
            pin = words[1]
        elif macro and pin and words[0] == "DIRECTION":
            directions[macro][pin] = words[1]
        elif words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == macro:
                macro = None
    return sizes, directions


def read_def(path):
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        raise CheckError(f"{path}: no UNITS")
    units = int(match.group(1))
    try:
        components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        nets = text[text.index("\nNETS"):text.index("END NETS")]
    except ValueError:
        raise CheckError(f"{path}: no COMPONENTS or NETS section")

    cells = {}
    statements = components.split(";")[1:]
    pattern = re.compile(r"^\s*- (\S+) (\S+)(?: \+ SOURCE \S+)?(?: \+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+))?")
    for statement in statements:
        if not statement.strip():
            continue
        match = pattern.match(statement)
        if not match:
            raise CheckError(f"{path}: unparsed component '{statement.strip()[:80]}'")
        name, master, status, x, y, orient = match.groups()
        place = None if status is None else (int(x) / units, int(y) / units)
        cells[name.replace("\\", "")] = {"master": master, "status": status, "place": place, "orient": orient}

    connections = {}
    for chunk in re.split(r"^\s*- ", nets, flags=re.M)[1:]:
        name = chunk.split(None, 1)[0].replace("\\", "")
        head = re.split(r"\+|;", chunk, 1)[0]
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        connections[name] = pins
    rows = [(int(x) / units, int(y) / units, int(count) * int(step) / units)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    return cells, connections, rows


def read_netlist(path, names):
    """Master and pin connections of the named cells."""
    text = open(path).read()
    found = {}
    for master, name, body in re.findall(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        name = name.lstrip("\\")
        if name in names:
            pins = dict(re.findall(r"\.(\w+)\(\s*([^)\s]*)\s*\)", body))
            found[name] = (master, {pin: net.lstrip("\\") for pin, net in pins.items() if net})
    return found


def read_placed(path):
    placed = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 5:
            raise CheckError(f"{path}: unparsed line '{line.strip()}'")
        name, master, x, y, orient = words
        placed[name] = (master, (float(x), float(y)), DEF_ORIENT.get(orient, orient))
    return placed


def read_moves(path):
    """The ECO's pin moves: instance, pin, the net it left and the net it is on."""
    moves = {}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 4:
            raise CheckError(f"{path} line {number}: unparsed '{line}'")
        inst, pin, old, new = words
        if (inst, pin) in moves:
            raise CheckError(f"{path} line {number}: {inst} pin {pin} listed twice")
        moves[(inst, pin)] = (old, new)
    if not moves:
        raise CheckError(f"{path}: no pin moves")
    return moves


def report_after_eco(plan, complete, used, cells, centre):
    """Groups and reach left for the next ECO: a group counts for reach while it holds one of every kind."""
    by_group = {}
    for name in sorted(used):
        group, _, spare = name[len("spare_"):].partition("_")
        by_group.setdefault(f"spare_{group}", []).append(spare)
    print(f"ECO: {len(used)} spares used in {len(by_group)} groups: "
          + "; ".join(f"{group} {' '.join(spares)}" for group, spares in sorted(by_group.items())))

    full = []
    usable = {}
    for group in complete:
        left = [spare for spare in group["spares"] if spare["name"] not in used]
        masters = {spare["master"] for spare in left}
        if len(left) == len(group["spares"]):
            full.append(group["name"])
        if all(master in masters for master, _ in plan["kinds"]):
            usable[group["name"]] = [centre(spare["name"]) for spare in left] + \
                [centre(tie["name"]) for tie in group["ties"]]
    spent = sorted(group["name"] for group in complete if group["name"] not in usable)
    print(f"after the ECO: {len(full)} groups complete, {len(usable)} with one of every kind"
          + (f" (not {', '.join(spent)})" if spent else ""))

    registers = [(name, centre(name)) for name, cell in cells.items()
                 if REGISTER_MASTERS.match(cell["master"]) and cell["place"] is not None
                 and (not name.startswith("spare_g") or name in used)]
    if not usable or not registers:
        print("after the ECO: reach: no group with one of every kind, or no register")
        return
    worst = (0.0, None, None)
    beyond = 0
    for name, (x, y) in registers:
        best = min((max(abs(x - px) + abs(y - py) for px, py in points), group)
                   for group, points in usable.items())
        beyond += best[0] > plan["reach"]
        if best[0] > worst[0]:
            worst = (best[0], name, best[1])
    print(f"after the ECO: reach: {len(registers)} registers, farthest {worst[0]:.1f} um from its nearest "
          f"group with one of every kind ({worst[1]}, {worst[2]}; limit {plan['reach']:.0f} um, "
          f"{beyond} beyond it)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--placed", help="the spares as the insertion placed them; needed unless the "
                        "spare registers are clocked")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--floorplan-report", help="the floorplan stage's report, for the starting utilization")
    parser.add_argument("--anchor-distance", type=float, default=100.0,
                        help="largest distance from a control unit's registers to the centre of its group")
    parser.add_argument("--farthest", type=int, default=0, metavar="COUNT",
                        help="list this many registers farthest from a complete group, with the group")
    parser.add_argument("--farthest-limit", type=float, metavar="UM",
                        help="fail if any register lies farther than this from a complete group")
    parser.add_argument("--used", metavar="CONNECTIONS", help="the metal ECO's list of pin moves")
    parser.add_argument("--clocked-registers", action="store_true",
                        help="the spare registers are on the clock, reset and scan nets, as the plan may say")
    parser.add_argument("--gated-registers", action="store_true",
                        help="as --clocked-registers, but the clk registers of a group are clocked through "
                        "the group's spare clock gate, whose GATE follows the group's second spare register")
    parser.add_argument("--clock-leaf-loads", type=int, metavar="LOADS",
                        help="loads a clock leaf takes at most, as the clock tree was built (default: the "
                        "plan's fanout limit)")
    parser.add_argument("--reset-leaf-loads", type=int, metavar="LOADS",
                        help="loads a reset net takes at most, as the reset tree was built (default: the "
                        "plan's fanout limit)")
    args = parser.parse_args()
    for option, value in (("--clock-leaf-loads", args.clock_leaf_loads),
                          ("--reset-leaf-loads", args.reset_leaf_loads)):
        if value is not None and value < 1:
            parser.error(f"{option} {value}: a leaf takes at least one load")

    plan = json.load(open(args.plan))
    clocked = args.clocked_registers or args.gated_registers or plan.get("clocked_registers", False)
    gated_spares = args.gated_registers
    if not args.placed and not clocked:
        raise CheckError("no --placed: the insertion's list is needed unless the spare registers are clocked")
    sizes, directions = read_lef(args.lef)
    cells, connections, rows = read_def(args.def_file)
    placed = read_placed(args.placed) if args.placed else None
    moves = read_moves(args.used) if args.used else {}
    failures = []
    notes = []

    # Spares that the ECO's list names
    spare_plan = {spare["name"]: spare for group in plan["groups"] for spare in group["spares"]}
    group_of = {member["name"]: group["name"] for group in plan["groups"]
                for member in group["spares"] + group["ties"]}
    used = {inst for inst, _ in moves if inst in spare_plan}
    for (inst, pin), (old, new) in sorted(moves.items()):
        if inst.startswith("spare_g") and inst not in spare_plan:
            failures.append(f"{inst}: on the ECO's list but not a spare of the plan")
        elif inst in spare_plan and pin not in directions[spare_plan[inst]["master"]]:
            failures.append(f"{inst} pin {pin}: on the ECO's list, but {spare_plan[inst]['master']} has no such pin")
        elif inst in spare_plan and spare_plan[inst].get("ties", {}).get(pin, "-") != old:
            failures.append(f"{inst} pin {pin}: listed from {old}, but the plan ties it to "
                            f"{spare_plan[inst].get('ties', {}).get(pin, 'nothing')}")

    # Pins of each cell, from the DEF's nets
    net_of = {}
    for net, pins in connections.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net

    def centre(name):
        cell = cells[name]
        width, height = sizes[cell["master"]]
        return (cell["place"][0] + width / 2, cell["place"][1] + height / 2)

    # Groups: kinds, ties, outputs, and each cell as inserted
    kinds = {master: count for master, count in plan["kinds"]}
    complete = []
    spare_count = 0
    spare_area = 0.0
    planned = set()
    for group in plan["groups"]:
        name = group["name"]
        members = group["spares"] + group["ties"]
        tie_names = {tie["name"] for tie in group["ties"]}
        have = {}
        group_ok = True
        for member in members:
            planned.add(member["name"])
            cell = cells.get(member["name"])
            if cell is None:
                failures.append(f"{member['name']}: missing")
                group_ok = False
                continue
            master = cell["master"]
            have[master] = have.get(master, 0) + 1
            spare_area += sizes[master][0] * sizes[master][1]
            if placed is None:
                if master != member["master"]:
                    failures.append(f"{member['name']}: {master}, planned as {member['master']}")
                    group_ok = False
                if cell["place"] is None:
                    failures.append(f"{member['name']}: not placed")
                    group_ok = False
                    continue
            elif member["name"] not in placed:
                failures.append(f"{member['name']}: not in the insertion's list")
                group_ok = False
                continue
            else:
                placed_master, placed_at, placed_orient = placed[member["name"]]
                if master != placed_master:
                    failures.append(f"{member['name']}: {master}, inserted as {placed_master}")
                    group_ok = False
                if cell["place"] is None or any(abs(a - b) > 1e-3 for a, b in zip(cell["place"], placed_at)) \
                        or cell["orient"] != placed_orient:
                    failures.append(f"{member['name']}: at {cell['place']} {cell['orient']}, inserted at "
                                    f"{placed_at} {placed_orient}")
                    group_ok = False
                if cell["status"] != "FIXED":
                    failures.append(f"{member['name']}: {cell['status']}, not FIXED")
                    group_ok = False
            on_trees = clocked and member["name"] not in tie_names and REGISTER_MASTERS.match(member["master"])
            own_gate = gated_spares and member["name"] not in tie_names and CLOCK_GATES.match(member["master"])

            unlisted = []
            for pin, direction in directions[master].items():
                if pin in ("VDD", "VSS"):
                    continue
                net = net_of.get((member["name"], pin))
                if (member["name"], pin) in moves:
                    listed = moves[(member["name"], pin)][1]
                    if net != listed:
                        failures.append(f"{member['name']} pin {pin}: on {net or 'no net'}, listed onto {listed}")
                        group_ok = False
                    continue
                # Checked against the trees further down
                if on_trees and pin in TREE_PINS or own_gate and pin in GATE_PINS:
                    continue
                if direction == "INPUT":
                    drivers = [] if net is None else [
                        inst for inst, other in connections[net]
                        if inst != member["name"] and inst in cells and cells[inst]["master"] in TIE_MASTERS]
                    if net is None or len(drivers) != 1 or drivers[0] not in tie_names:
                        if args.used and net is not None:
                            failures.append(f"{member['name']} pin {pin}: on {net}, not on the ECO's list")
                            unlisted.append(pin)
                        else:
                            failures.append(f"{member['name']} pin {pin}: not on a tie cell of its group")
                        group_ok = False
                elif direction == "OUTPUT" and member["name"] not in tie_names:
                    others = [] if net is None else [p for p in connections[net] if p != (member["name"], pin)]
                    if others:
                        failures.append(f"{member['name']} pin {pin}: drives {others[0][0]}/{others[0][1]}"
                                        + (", not on the ECO's list" if args.used else ""))
                        unlisted.append(pin)
                        group_ok = False
            if args.used and unlisted and member["name"] not in used:
                failures.append(f"{member['name']}: connected but not on the ECO's list "
                                f"(pin {', '.join(unlisted)})")

        for tie in group["ties"]:
            net = net_of.get((tie["name"], "L_LO"))
            loads = [] if net is None else [p for p in connections[net] if p[0] != tie["name"]]
            strangers = [inst for inst, _ in loads if not inst.startswith(name + "_")]
            if strangers:
                failures.append(f"{tie['name']}: ties {strangers[0]}, a cell outside its group")
                group_ok = False
            if len(loads) > plan["tie_fanout"]:
                failures.append(f"{tie['name']}: {len(loads)} loads, more than {plan['tie_fanout']}")
                group_ok = False

        for master, count in kinds.items():
            if have.get(master, 0) != count:
                failures.append(f"group {name}: {master} {have.get(master, 0)} of {count}")
                group_ok = False
        spare_count += sum(count for master, count in kinds.items() if have.get(master, 0) >= count)
        if group_ok:
            complete.append(group)

    # Spare-named cells that the plan doesn't hold
    for name in cells:
        if name.startswith("spare_g") and name not in planned:
            failures.append(f"{name}: a spare that the plan doesn't hold")

    # The netlist agrees with the DEF
    functional = {inst for inst, _ in moves if inst not in spare_plan and not inst.startswith("spare_g")}
    netlist = read_netlist(args.netlist, planned | functional)
    for name in sorted(planned):
        if name not in cells:
            continue
        if name not in netlist:
            failures.append(f"{name}: not in the netlist")
            continue
        master, pins = netlist[name]
        def_pins = {pin: net for (inst, pin), net in net_of.items() if inst == name}
        if master != cells[name]["master"] or pins != def_pins:
            failures.append(f"{name}: netlist {master} {pins} differs from the DEF")

    # The design's own pins that the ECO moved, in both
    for (inst, pin), (_, new) in sorted(moves.items()):
        if inst not in functional:
            continue
        if inst not in cells or inst not in netlist:
            failures.append(f"{inst}: on the ECO's list but not in the {'netlist' if inst in cells else 'DEF'}")
            continue
        for source, net in (("DEF", net_of.get((inst, pin))), ("netlist", netlist[inst][1].get(pin))):
            if net != new:
                failures.append(f"{inst} pin {pin}: on {net or 'no net'} in the {source}, listed onto {new}")

    # Reach of every register to a complete group, and the groups beside the control units
    group_centres = {}
    for group in complete:
        points = [centre(m["name"]) for m in group["spares"] + group["ties"]]
        group_centres[group["name"]] = (points, (sum(p[0] for p in points) / len(points),
                                                 sum(p[1] for p in points) / len(points)))
    registers = [(name, centre(name)) for name, cell in cells.items()
                 if REGISTER_MASTERS.match(cell["master"]) and not name.startswith("spare_g")
                 and cell["place"] is not None]
    if not registers:
        failures.append("reach: no registers in the DEF")
    worst = (0.0, None, None)
    beyond = []
    reaches = []
    for name, (x, y) in registers:
        best = None
        for group_name, (points, _) in group_centres.items():
            distance = max(abs(x - px) + abs(y - py) for px, py in points)
            if best is None or distance < best[0]:
                best = (distance, group_name)
        if best is not None:
            reaches.append((best[0], name, best[1]))
        if best is None or best[0] > plan["reach"]:
            beyond.append((name, best))
        elif best[0] > worst[0]:
            worst = (best[0], name, best[1])
    if beyond:
        name, best = beyond[0]
        failures.append(f"reach: {len(beyond)} registers beyond {plan['reach']:.0f} um of a complete group, "
                        f"first {name} ({'no group' if best is None else f'{best[0]:.1f} um from {best[1]}'})")

    for group in plan["groups"]:
        if "anchor" not in group:
            continue
        if group["name"] not in group_centres:
            failures.append(f"group {group['name']} beside the {group['label']} is not complete")
            continue
        distance = sum(abs(a - b) for a, b in zip(group_centres[group["name"]][1], group["anchor"]))
        if distance > args.anchor_distance:
            failures.append(f"group {group['name']}: {distance:.0f} um from the {group['label']}")

    # Clock leaves and reset nets with room for one more load near each group, for an ECO register
    def is_output(inst, pin):
        if inst == "PIN" or inst not in cells:
            return False
        return directions.get(cells[inst]["master"], {}).get(pin) == "OUTPUT"

    driver_of = {}
    loads_of = {}
    for net, pins in connections.items():
        drivers = [(inst, pin) for inst, pin in pins if is_output(inst, pin)]
        if len(drivers) == 1:
            driver_of[net] = drivers[0]
        loads_of[net] = [(inst, pin) for inst, pin in pins if inst != "PIN" and not is_output(inst, pin)]

    def clock_root(net, gated=False, depth=0):
        pins = connections.get(net, [])
        ports = [pin for inst, pin in pins if inst == "PIN" and pin in ("clk", "hclk")]
        if ports:
            return ports[0], gated
        if net not in driver_of or depth > 40:
            return None, gated
        inst, _ = driver_of[net]
        master = cells[inst]["master"]
        if re.match(r"sg13g2_s?lgcp", master):
            return clock_root(net_of.get((inst, "CLK")), True, depth + 1)
        if re.match(r"sg13g2_(buf|inv)_", master):
            return clock_root(net_of.get((inst, "A")), gated, depth + 1)
        return None, gated

    # After an ECO a reset net must lead back through buffers and inverters to something other
    # than a tie cell: a tied net holds the reset pins of registers that have no reset. Release
    # 1.3's listing counted such nets, so without --used it is kept as it was.
    def tied(net, depth=0):
        if net not in driver_of or depth > 40:
            return False
        inst, _ = driver_of[net]
        master = cells[inst]["master"]
        if master in TIE_MASTERS:
            return True
        if re.match(r"sg13g2_(buf|inv)_", master):
            return tied(net_of.get((inst, "A")), depth + 1)
        return False

    # The port or cell behind a net, past buffers and inverters (and clock gates, for a clock)
    def source(net, through, gates=False):
        inversions = 0
        gate = None
        for _ in range(100):
            if net not in driver_of:
                ports = [pin for inst, pin in connections.get(net, []) if inst == "PIN"]
                return ("port", ports[0]) if ports else (None, None), inversions, gate
            inst, pin = driver_of[net]
            master = cells[inst]["master"]
            if gates and re.match(r"sg13g2_s?lgcp", master):
                gate = gate or inst
                net = net_of.get((inst, "CLK"))
            elif through.match(master):
                inversions += master.startswith("sg13g2_inv_")
                net = net_of.get((inst, "A"))
            else:
                return ("cell", inst, pin), inversions, gate
        return (None, None), inversions, gate

    def describe(found):
        if found[0] == "port":
            return f"the port {found[1]}"
        if found[0] is None:
            return "nothing"
        master = cells[found[1]]["master"]
        if master in TIE_MASTERS:
            return f"the tie cell {found[1]}"
        return f"{found[1]} {found[2]} ({master})"

    # The pins that a net reaches past buffers, inverters and delay cells, antenna diodes aside
    def sinks(net, depth=0):
        reached = []
        for inst, pin in connections.get(net, []):
            if inst == "PIN":
                reached.append((inst, pin))
            elif is_output(inst, pin) or inst in cells and cells[inst]["master"] == "sg13g2_antennanp":
                continue
            elif inst in cells and DELAYS.match(cells[inst]["master"]) and pin == "A" and depth < 100:
                outputs = [other for other, way in directions[cells[inst]["master"]].items() if way == "OUTPUT"]
                reached += sinks(net_of.get((inst, outputs[0])), depth + 1)
            else:
                reached.append((inst, pin))
        return reached

    # An hclk register resets from hresetn, which the register file takes without a synchronizer
    def reset_source(net, clock="clk"):
        found, inversions, _ = source(net, DELAYS)
        if found[0] is None:
            return False, "not driven"
        if found == ("port", "hresetn") and clock == "hclk":
            return (False, "inverted on the way from hresetn") if inversions % 2 else (True, "from hresetn")
        if found[0] == "port":
            return False, f"from the port {found[1]}, not synchronized"
        if cells[found[1]]["master"] in TIE_MASTERS:
            return False, f"held by {describe(found)}, not on the reset tree"
        if inversions % 2:
            return False, f"inverted on the way from {describe(found)}"
        return True, f"from {describe(found)}"

    # A clock pin back to its port: whether it is free, and the port
    def clock_pin(name):
        found, inversions, gate = source(net_of.get((name, "CLK")), BUFFERS, gates=True)
        clock = found[1] if found in (("port", "clk"), ("port", "hclk")) else None
        if clock and gate:
            return False, f"on a gated leaf of {clock} (clock gate {gate})", clock
        if clock:
            return (False, f"inverted on the way from {clock}", clock) if inversions % 2 else \
                (True, f"from {clock}, free", clock)
        if found[0] is None:
            return False, "not driven", None
        if found[0] == "cell" and cells[found[1]]["master"] in TIE_MASTERS:
            return False, f"held by {describe(found)}, not on the clk tree", None
        return False, f"from {describe(found)}, not the clk or hclk port", None

    def enable_pin(name):
        found, inversions, _ = source(net_of.get((name, "SCE")), DELAYS)
        if found != ("port", "scan_en"):
            return False, f"from {describe(found)}, not scan_en"
        return (False, "inverted on the way from scan_en") if inversions % 2 else (True, "from scan_en")

    # A gated register's clock, through buffers alone to the GCLK of its group's spare clock gate
    def gated_clock(name, gate):
        found, inversions, _ = source(net_of.get((name, "CLK")), BUFFERS)
        if found[0] == "cell" and found[1] == gate and found[2] == "GCLK":
            return (False, f"inverted on the way from {gate}", "clk") if inversions % 2 else \
                (True, f"behind {gate}", "clk")
        sound, text, clock = clock_pin(name)
        if sound and clock == "hclk":
            return sound, text, clock
        own = f"its group's clock gate {gate}" if gate else "a clock gate of its group, which has none"
        if found[0] == "cell" and found[1] in spare_plan and CLOCK_GATES.match(cells[found[1]]["master"]):
            return False, f"behind {found[1]}, the clock gate of {group_of[found[1]]}, not {own}", clock
        return False, f"{text}, not behind {own}", clock

    def tree_pins(name, gate=None):
        """Each tree pin of a spare register: whether it is sound, and what it is on."""
        result = {}
        if gated_spares:
            sound, text, clock = gated_clock(name, gate)
        else:
            sound, text, clock = clock_pin(name)
        result["CLK"] = sound, text

        result["RESET_B"] = reset_source(net_of.get((name, "RESET_B")), clock or "clk")

        result["SCE"] = enable_pin(name)

        found, _, _ = source(net_of.get((name, "SCD")), DELAYS)
        if found[0] == "port" and found[1].startswith("scan_in") or \
                found[0] == "cell" and found[2] == "Q" and re.match(r"sg13g2_s?df", cells[found[1]]["master"]):
            result["SCD"] = True, f"from {describe(found)}"
        elif found[0] is None:
            result["SCD"] = False, "not driven, so not on a chain"
        else:
            result["SCD"] = False, f"from {describe(found)}, not a register's Q or a scan input"

        reached = sinks(net_of.get((name, "Q")))
        strays = [(inst, pin) for inst, pin in reached
                  if not (inst == "PIN" and pin.startswith("scan_out") or inst != "PIN" and pin == "SCD"
                          or gated_spares and (inst, pin) == (gate, "GATE") and name == holder_of(gate))]
        if name in used:
            result["Q"] = True, "used by the ECO"
        elif not reached:
            result["Q"] = False, "drives nothing, so not on a chain"
        elif strays:
            result["Q"] = False, f"drives {strays[0][0]} {strays[0][1]}, not a scan input"
        else:
            result["Q"] = True, "to " + ", ".join(f"{'the port' if inst == 'PIN' else inst} {pin}"
                                                  for inst, pin in reached)
        return result

    # The register whose Q holds a gate's GATE
    def holder_of(gate):
        return gate and gate.rsplit("_", 2)[0] + "_sdfrbpq_1"

    # Why the holding register would not keep its gate closed, if it would not
    def holder_misses(holder, gate, members):
        misses = []
        net = net_of.get((holder, "D"))
        tie = driver_of.get(net, (None, None))[0]
        if not (tie in members and cells[tie]["master"] == "sg13g2_tielo"):
            misses.append(f"its D is on {net or 'no net'}, not a tie-low of the group, so a clock in function "
                          f"mode can open the gate")
        if gated_clock(holder, gate)[:2] != (True, f"behind {gate}"):
            misses.append(f"its CLK is {clock_pin(holder)[1]}, not behind {gate}, so it is clocked in function mode")
        sound, text = reset_source(net_of.get((holder, "RESET_B")))
        if not sound:
            misses.append(f"its RESET_B is {text}, so reset does not close the gate")
        strays = [(inst, pin) for inst, pin in sinks(net_of.get((holder, "Q")))
                  if not ((inst, pin) == (gate, "GATE") or inst == "PIN" and pin.startswith("scan_out")
                          or inst != "PIN" and pin == "SCD")]
        if strays:
            misses.append(f"its Q also drives {strays[0][0]} {strays[0][1]}")
        return misses

    # A group's spare clock gate: free clk on CLK, scan_en on SCE, the holding register's Q on
    # GATE, and the group's registers alone below GCLK
    def gate_pins(gate, group):
        members = {member["name"] for member in group["spares"] + group["ties"]}
        result = {}
        sound, text, clock = clock_pin(gate)
        leaf = net_of.get((gate, "CLK"))
        if sound and clock != "clk":
            result["CLK"] = False, f"{text}, not clk"
        else:
            result["CLK"] = sound, f"{text} ({leaf})" if sound else text

        sound, text = enable_pin(gate)
        result["SCE"] = sound, text if sound else f"{text}, so shift cannot open the gate"

        net = net_of.get((gate, "GATE"))
        driver = driver_of.get(net)
        holder = holder_of(gate)
        master = cells[driver[0]]["master"] if driver else None
        if (gate, "GATE") in moves:
            result["GATE"] = True, f"on {net}, moved by the ECO"
        elif master == "sg13g2_tiehi":
            result["GATE"] = False, f"held high by the tie cell {driver[0]}, so the gate is open in function mode"
        elif master == "sg13g2_tielo":
            result["GATE"] = False, f"tied low by {driver[0]}, so the timer takes the registers behind the gate " \
                f"for unclocked and leaves the scan hops after them untimed"
        elif driver is None:
            found = source(net, DELAYS)[0]
            result["GATE"] = False, f"from {describe(found)}, not {holder} Q"
        elif driver != (holder, "Q"):
            result["GATE"] = False, f"from {describe(('cell',) + driver)}, not straight from {holder} Q, so " \
                f"nothing holds the gate closed in function mode"
        else:
            misses = holder_misses(holder, gate, members)
            result["GATE"] = (False, f"held by {holder}, but " + "; ".join(misses)) if misses else \
                (True, f"held by {holder} (D tied low, reset closes it)")

        reached = sinks(net_of.get((gate, "GCLK")))
        strays = [(inst, pin) for inst, pin in reached
                  if not (pin == "CLK" and inst in members and inst in cells
                          and REGISTER_MASTERS.match(cells[inst]["master"]))]
        if not reached:
            result["GCLK"] = False, "drives nothing, so no register of the group is behind the gate"
        elif strays:
            result["GCLK"] = False, f"drives {strays[0][0]} {strays[0][1]}, not a register of its group"
        else:
            result["GCLK"] = True, "to " + ", ".join(inst for inst, _ in reached)
        return result

    # Spare registers on the trees
    off_trees = set()
    hclk_groups = set()
    hclk_registers = []
    behind = 0
    gates = {}
    if gated_spares:
        for group in plan["groups"]:
            found = [spare["name"] for spare in group["spares"]
                     if CLOCK_GATES.match(spare["master"]) and spare["name"] in cells]
            if found:
                gates[group["name"]] = found[0]
            else:
                failures.append(f"group {group['name']}: no spare clock gate")
    if clocked:
        if gated_spares:
            print("spare registers: CLK through buffers to their group's clock gate (or from hclk, free), RESET_B "
                  "and SCE back to their sources, SCD and Q on a scan chain, D tied")
        else:
            print("spare registers: CLK, RESET_B and SCE back to their sources, SCD and Q on a scan chain, D tied")
        count = 0
        for group in plan["groups"]:
            for spare in group["spares"]:
                if not REGISTER_MASTERS.match(spare["master"]) or spare["name"] not in cells:
                    continue
                count += 1
                result = tree_pins(spare["name"], gates.get(group["name"]))
                for pin, (sound, text) in result.items():
                    if not sound:
                        failures.append(f"{spare['name']} pin {pin}: {text}")
                if not (result["CLK"][0] and result["RESET_B"][0]):
                    off_trees.add(group["name"])
                elif result["CLK"][1] == "from hclk, free":
                    hclk_groups.add(group["name"])
                if result["CLK"][1] == "from hclk, free":
                    hclk_registers.append(spare["name"])
                behind += result["CLK"] == (True, f"behind {gates.get(group['name'])}")
                print(f"  {spare['name']}: " + "; ".join(f"{pin} {text}" for pin, (_, text) in result.items())
                      + f"; D on {net_of.get((spare['name'], 'D'), 'no net')}")
        if count == 0:
            failures.append("spare registers: none in the DEF")

    # Spare clock gates, and the tie-high an ECO moves GATE onto
    if gated_spares:
        print("spare clock gates: CLK on a free clk leaf, SCE from scan_en, GATE straight from the Q of the "
              "group's sdfrbpq_1 (behind the gate, D tied low, reset from the tree), GCLK to the group's registers "
              "alone; how an ECO register of the group is clocked")
        sound_gates = 0
        for group in plan["groups"]:
            gate = gates.get(group["name"])
            if gate is None:
                continue
            result = gate_pins(gate, group)
            for pin, (sound, text) in result.items():
                if not sound:
                    failures.append(f"{gate} pin {pin}: {text}")
            sound_gates += all(sound for sound, _ in result.values())
            highs = [member["name"] for member in group["spares"] + group["ties"]
                     if member["name"] in cells and cells[member["name"]]["master"] == "sg13g2_tiehi"]
            free = [name for name in highs
                    if not [pin for pin in connections.get(net_of.get((name, "L_HI")), []) if pin != (name, "L_HI")]]
            net = net_of.get((gate, "GATE"), "no net")
            if (gate, "GATE") in moves:
                eco = f"GATE moved by the ECO from {moves[(gate, 'GATE')][0]} to {moves[(gate, 'GATE')][1]}"
            elif highs:
                eco = f"an ECO register: GATE from {net} to {(free or highs)[0]}"
            else:
                eco = "no tie-high for an ECO register"
                failures.append(f"group {group['name']}: no tie-high for an ECO to open {gate}")
            print(f"  {gate}: " + "; ".join(f"{pin} {text}" for pin, (_, text) in result.items()) + f"; {eco}")
        print(f"spare clock gates: {sound_gates} of {len(plan['groups'])} sound; of {count} spare registers "
              f"{behind} behind their group's gate and {len(hclk_registers)} on hclk")

    if clocked:
        if placed is None:
            print("as inserted: not checked, because the spares are placed and legalized with the design's cells "
                  "and no insertion list exists")

    # Each tree by its own leaf limit
    clock_limit = args.clock_leaf_loads or plan["fanout_limit"]
    reset_limit = args.reset_leaf_loads or plan["fanout_limit"]
    leaves = []
    resets = []
    for net, loads in loads_of.items():
        if net not in driver_of or net.startswith("spare_g"):
            continue
        if len(loads) < clock_limit and \
                any(pin == "CLK" and REGISTER_MASTERS.match(cells[inst]["master"]) for inst, pin in loads):
            root, gated = clock_root(net)
            if root:
                leaves.append((f"{root}, {'gated' if gated else 'free'}", net, len(loads),
                               centre(driver_of[net][0])))
        if len(loads) < reset_limit and \
                any(pin == "RESET_B" and not inst.startswith("spare_g") for inst, pin in loads):
            if clocked and not reset_source(net)[0]:
                continue
            if not (args.used and tied(net)):
                resets.append(("reset", net, len(loads), centre(driver_of[net][0])))

    if gated_spares:
        print(f"ECO room: reset nets with fewer than {reset_limit} loads and hclk leaves with fewer than "
              f"{clock_limit}, nearest to each group (um from the group's centre to the net's driver); the gated "
              f"registers need no clock leaf")
    elif clock_limit == reset_limit:
        print(f"ECO room: clock leaves and reset nets with fewer than {clock_limit} loads, nearest to each group "
              f"(um from the group's centre to the net's driver)")
    else:
        print(f"ECO room: clock leaves with fewer than {clock_limit} loads and reset nets with fewer than "
              f"{reset_limit}, nearest to each group (um from the group's centre to the net's driver)")
    for group in plan["groups"]:
        if group["name"] not in group_centres:
            continue
        middle = group_centres[group["name"]][1]
        found = {}
        for kind, net, count, where in leaves + resets:
            distance = abs(where[0] - middle[0]) + abs(where[1] - middle[1])
            if kind not in found or distance < found[kind][0]:
                found[kind] = (distance, net, count)
        shown = ("hclk, free", "reset") if gated_spares else \
            ("clk, free", "clk, gated", "hclk, free", "hclk, gated", "reset")
        listed = "; ".join(f"{kind} {found[kind][1]} ({found[kind][2]} loads) {found[kind][0]:.0f}"
                           for kind in shown if kind in found)
        print(f"  {group['name']}: {listed}")
        near = {kind for kind, (distance, _, _) in found.items() if distance <= plan["reach"]}
        # After an ECO the room left is reported for the next one, not judged
        misses = notes if args.used else failures
        if clocked:
            # An ECO register of the group needs a free clk leaf and a reset net nearby only when
            # the group's own spare registers are off the trees
            needed = (("reset", "reset net"),) if gated_spares else \
                (("clk, free", "free clk leaf"), ("reset", "reset net"))
            lacking = [what for kind, what in needed if kind not in near]
            if lacking and (args.used or group["name"] not in off_trees):
                notes.append(f"group {group['name']}: no {' or '.join(lacking)} with room within "
                             f"{plan['reach']:.0f} um, and its spare registers are "
                             f"{'off' if group['name'] in off_trees else 'on'} the trees")
            elif lacking:
                failures.append(f"group {group['name']}: crowded, no {' or '.join(lacking)} with room within "
                                f"{plan['reach']:.0f} um, and its spare registers are off the trees")
        else:
            if not near & {"clk, free", "clk, gated", "hclk, free", "hclk, gated"}:
                misses.append(f"group {group['name']}: no clock leaf with room within {plan['reach']:.0f} um")
            if "reset" not in near:
                misses.append(f"group {group['name']}: no reset net with room within {plan['reach']:.0f} um")
        if "register file" in group.get("label", "") and "hclk, free" not in near \
                and group["name"] not in hclk_groups:
            misses.append(f"group {group['name']}: no free hclk leaf with room within {plan['reach']:.0f} um")

    needed = plan["share"] * plan["synth_cells"]
    if spare_count < needed:
        failures.append(f"share: {spare_count} spares in complete kinds, fewer than {needed:.0f} "
                        f"({100 * plan['share']:.1f}% of {plan['synth_cells']} synthesized cells)")

    # Area beside the design's own cells, as (cells + macros) over the core
    height = sizes["sg13g2_inv_1"][1]
    core_area = (max(x + length for x, _, length in rows) - min(x for x, _, _ in rows)) * \
        (max(y for _, y, _ in rows) + height - min(y for _, y, _ in rows))
    design_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for name, c in cells.items()
                      if not FILL_MASTER.fullmatch(c["master"]) and name not in planned)

    print(f"groups: {len(complete)} complete of {len(plan['groups'])}; spares {spare_count} "
          f"({100.0 * spare_count / plan['synth_cells']:.2f}% of {plan['synth_cells']} synthesized cells) "
          f"and {sum(len(g['ties']) for g in plan['groups'])} tie cells")
    if worst[1]:
        print(f"reach: {len(registers)} registers, farthest {worst[0]:.1f} um from its nearest complete group "
              f"({worst[1]}, {worst[2]}; limit {plan['reach']:.0f} um)")
    if args.farthest:
        for distance, name, group in sorted(reaches, reverse=True)[:args.farthest]:
            print(f"reach: {distance:6.1f} um  {name}  nearest complete group {group}")
    if args.farthest_limit is not None and reaches:
        distance, name, group = max(reaches)
        if distance > args.farthest_limit:
            failures.append(f"reach: {name} lies {distance:.1f} um from its nearest complete group {group}, "
                            f"beyond the plan's {args.farthest_limit:.1f} um")
    print(f"area: spares and ties {spare_area:.0f} um2, {100.0 * spare_area / core_area:.2f}% of the core; "
          f"utilization {100.0 * design_area / core_area:.2f}% without them, "
          f"{100.0 * (design_area + spare_area) / core_area:.2f}% with them")
    if args.floorplan_report:
        match = re.search(r"^utilization ([\d.]+) %", open(args.floorplan_report).read(), re.M)
        if not match:
            raise CheckError(f"{args.floorplan_report}: no utilization line")
        start = float(match.group(1))
        print(f"starting utilization: {start:.2f}% of the design's own cells, "
              f"{start + 100.0 * spare_area / core_area:.2f}% with the spares")
    if args.used:
        report_after_eco(plan, complete, used, cells, centre)
        for note in notes:
            print(f"after the ECO: {note}")
    elif notes:
        for note in notes:
            print(f"note {note}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"FAIL spare check: {len(failures)} misses")
        return 1
    print("PASS spare check")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"FAIL spare check could not run: {error}")
        sys.exit(2)
