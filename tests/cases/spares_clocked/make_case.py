#!/usr/bin/env python3
"""The spare check's case for spare registers on the trees, from release 1.3's routed build.

A few groups are kept with the registers around them, and their spare registers are wired as the
compact derivative wires them: CLK onto a nearby free clk leaf, RESET_B onto a nearby reset net,
SCE onto a scan_en net and SCD and Q into a chain hop between two kept registers. D alone stays
tied, and the ties are dealt out again as the plan does for clocked registers.
"""

import argparse
import json
import math
import os
import re

DRIVER_PINS = ("X", "Y", "GCLK", "Q", "L_LO", "L_HI")
REGISTER = re.compile(r"sg13g2_(sdfrbpq|dfrbp)")
BUFFER = re.compile(r"sg13g2_(buf|inv)_")
DELAY = re.compile(r"sg13g2_(buf|inv|dlygate4sd\d)_")
GATE = re.compile(r"sg13g2_s?lgcp")
TIE_MASTERS = ("sg13g2_tielo", "sg13g2_tiehi")


def verilog_name(name):
    name = name.replace("\\", "")
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--groups", nargs="+", default=["spare_g01", "spare_g02", "spare_g16"])
    parser.add_argument("--window", type=float, default=60.0,
                        help="registers kept within this distance of a kept group's centre, in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    header = [line for line in text[:text.index("\nCOMPONENTS")].splitlines()
              if re.match(r"(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA|ROW) ", line)]

    cells = {}
    for statement in text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")].split(";")[1:]:
        match = re.match(r"\s*- (\S+) (\S+).*?\( (-?\d+) (-?\d+) \)", statement, re.S)
        if match:
            cells[match.group(1)] = {"master": match.group(2), "text": statement.strip(),
                                     "at": (int(match.group(3)) / units, int(match.group(4)) / units)}
    nets = {}
    for chunk in re.split(r"^\s*- ", text[text.index("\nNETS"):text.index("END NETS")], flags=re.M)[1:]:
        name, rest = chunk.split(None, 1)
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", re.split(r"\+|;", rest, 1)[0])
    net_of = {pin: name for name, pins in nets.items() for pin in pins}
    driver_of = {}
    for name, pins in nets.items():
        drivers = [(inst, pin) for inst, pin in pins if inst in cells and pin in DRIVER_PINS]
        if len(drivers) == 1:
            driver_of[name] = drivers[0]

    def trace(net, through, gates=False):
        """The port or cell behind a net: (port or cell name, cells passed, inversions, gated)."""
        passed, inversions, gated = [], 0, False
        while net is not None and len(passed) < 100:
            if net not in driver_of:
                ports = [pin for inst, pin in nets.get(net, []) if inst == "PIN"]
                return (ports[0] if ports else None), passed, inversions, gated
            inst, _ = driver_of[net]
            master = cells[inst]["master"]
            if gates and GATE.match(master):
                gated = True
                net = net_of.get((inst, "CLK"))
            elif through.match(master):
                inversions += master.startswith("sg13g2_inv_")
                net = net_of.get((inst, "A"))
            else:
                return inst, passed, inversions, gated
            passed.append(inst)
        return None, passed, inversions, gated

    def loads(net):
        return [(inst, pin) for inst, pin in nets[net] if inst != "PIN" and pin not in DRIVER_PINS]

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    # Groups kept, with the ties dealt out again: D is the spare registers' only tied input
    plan = json.load(open(args.plan))
    all_groups = len(plan["groups"])
    groups = [group for group in plan["groups"] if group["name"] in args.groups]
    if len(groups) != len(args.groups):
        raise SystemExit("make_case: a named group is not in the plan")
    fanout = plan["tie_fanout"]
    for group in groups:
        for spare in group["spares"]:
            if REGISTER.match(spare["master"]):
                spare["ties"] = {"D": None}
        inputs = [(spare, pin) for spare in group["spares"] for pin in spare.get("ties", {})]
        group["ties"] = group["ties"][:math.ceil(len(inputs) / fanout)]
        for number, (spare, pin) in enumerate(inputs):
            spare["ties"][pin] = group["ties"][number // fanout]["net"]

    # Registers around the kept groups
    centres = [tuple(group["centre"]) for group in groups]
    registers = [name for name, cell in cells.items() if REGISTER.match(cell["master"])
                 and not name.startswith("spare_g")
                 and min(distance(cell["at"], centre) for centre in centres) <= args.window]
    kept = set(registers)
    for group in groups:
        kept |= {member["name"] for member in group["spares"] + group["ties"]}

    # Nets that the spare registers may join
    free_leaves, resets, enables, hops = [], [], [], []
    for name in nets:
        pins = loads(name)
        if name.startswith("spare_g") or name not in driver_of:
            continue
        driver = cells[driver_of[name][0]]
        if any(pin == "CLK" and REGISTER.match(cells[inst]["master"]) for inst, pin in pins):
            root, _, inversions, gated = trace(name, BUFFER, gates=True)
            if root == "clk" and not gated and inversions % 2 == 0 and len(pins) < fanout:
                free_leaves.append([name, driver["at"], len(pins)])
        if any(pin == "RESET_B" for _, pin in pins):
            root, _, inversions, _ = trace(name, DELAY)
            if root in cells and cells[root]["master"] not in TIE_MASTERS and inversions % 2 == 0 \
                    and len(pins) < fanout:
                resets.append([name, driver["at"], len(pins)])
        if any(pin == "SCE" for _, pin in pins):
            root, _, inversions, _ = trace(name, BUFFER)
            if root == "scan_en" and inversions % 2 == 0:
                enables.append([name, driver["at"], len(pins)])
        source = driver_of[name]
        if source[1] == "Q" and source[0] in kept:
            hops += [(name, inst) for inst, pin in pins if pin == "SCD" and inst in kept]

    def nearest(candidates, where):
        chosen = min((c for c in candidates if c[2] < fanout), key=lambda c: (distance(c[1], where), c[0]))
        chosen[2] += 1
        return chosen[0]

    # Spare registers onto the trees and into the chains
    moved = {}
    extra_nets = {}
    for group in groups:
        for spare in group["spares"]:
            if not REGISTER.match(spare["master"]):
                continue
            name = spare["name"]
            where = cells[name]["at"]
            moved[(name, "CLK")] = nearest(free_leaves, where)
            moved[(name, "RESET_B")] = nearest(resets, where)
            moved[(name, "SCE")] = nearest(enables, where)
            hop = min(hops, key=lambda h: (distance(cells[h[1]]["at"], where), h))
            hops.remove(hop)
            moved[(name, "SCD")] = hop[0]
            nets[hop[0]] = [pin for pin in nets[hop[0]] if pin != (hop[1], "SCD")]
            extra_nets[f"scan_hop_{name}"] = [(name, "Q"), (hop[1], "SCD")]
    for pin, net in moved.items():
        nets[net].append(pin)
    nets.update(extra_nets)

    # Ties of the kept groups
    for group in groups:
        for tie in group["ties"]:
            nets[tie["net"]] = [(tie["name"], "L_LO")] + [
                (spare["name"], pin) for spare in group["spares"]
                for pin, net in spare.get("ties", {}).items() if net == tie["net"]]

    # Nets of the registers' clock and reset pins, the spares' nets and every driver behind them back
    # to a port or to a cell that is not a buffer, an inverter, a delay cell or a clock gate
    hop_nets = {moved[pin] for pin in moved if pin[1] == "SCD"}
    pending = [net_of.get((inst, pin)) for inst in registers for pin in ("CLK", "RESET_B")]
    pending += list(moved.values()) + list(extra_nets)
    pending += [tie["net"] for group in groups for tie in group["ties"]]
    chosen = set()
    while pending:
        name = pending.pop()
        if name is None or name in chosen:
            continue
        chosen.add(name)
        if name not in driver_of or name in hop_nets:
            continue
        inst, _ = driver_of[name]
        kept.add(inst)
        master = cells[inst]["master"]
        if GATE.match(master):
            pending.append(net_of.get((inst, "CLK")))
        elif DELAY.match(master):
            pending.append(net_of.get((inst, "A")))

    # A chain net keeps only its hop
    os.makedirs(args.out, exist_ok=True)
    written = []
    for name in sorted(chosen):
        pins = [(inst, pin) for inst, pin in nets[name] if inst == "PIN" or inst in kept]
        if name in hop_nets:
            pins = [(inst, pin) for inst, pin in pins if pin in ("Q", "SCD")]
        written.append(f"- {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in pins) + " + USE SIGNAL ;")
    components = []
    for name in sorted(kept, key=lambda n: (not n.startswith("spare_g"), n)):
        statement = cells[name]["text"]
        if name.startswith("spare_g"):
            statement = statement.replace("+ FIXED", "+ PLACED")
        components.append(statement)
    with open(os.path.join(args.out, "good.def"), "w") as out:
        out.write("# Spare check case for spare registers on the trees, written by make_case.py from release 1.3's\n"
                  f"# routed build: groups {' '.join(args.groups)}, the registers around them and their clock, reset\n"
                  "# and scan nets\n")
        out.write("\n".join(header) + "\n")
        out.write(f"COMPONENTS {len(components)} ;\n")
        out.write("".join(f"    {statement} ;\n" for statement in components))
        out.write("END COMPONENTS\n")
        out.write(f"NETS {len(written)} ;\n")
        out.write("".join(f"    {net}\n" for net in written))
        out.write("END NETS\nEND DESIGN\n")

    # Netlist of the spares from the case's own nets
    pins_of = {}
    for line in written:
        name = line.split()[1]
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", line):
            pins_of.setdefault(inst, []).append((pin, name))
    with open(os.path.join(args.out, "good.v"), "w") as out:
        out.write("// Spare check case, written by make_case.py: the spares of the case's groups\n")
        out.write("module tdi_corrector;\n")
        for group in groups:
            for member in group["ties"] + group["spares"]:
                connections = ", ".join(f".{pin}({verilog_name(net)})"
                                        for pin, net in sorted(pins_of.get(member["name"], [])))
                out.write(f" {member['master']} {member['name']} ({connections});\n")
        out.write("endmodule\n")

    # Plan of the kept groups; the synthesized cells scale with the groups so that the share holds
    plan["groups"] = groups
    plan["synth_cells"] = plan["synth_cells"] * len(groups) // all_groups
    plan["clocked_registers"] = True
    with open(os.path.join(args.out, "plan.json"), "w") as out:
        json.dump(plan, out, indent=1)
        out.write("\n")
    print(f"case: {len(components)} components, {len(written)} nets, {len(registers)} registers; "
          + "; ".join(f"{inst} {pin} on {net}" for (inst, pin), net in sorted(moved.items())))


if __name__ == "__main__":
    main()
