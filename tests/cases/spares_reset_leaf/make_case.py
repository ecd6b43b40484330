#!/usr/bin/env python3
"""The spare check's case for a reset leaf limit, from release 1.3's routed build.

One group is kept with a single reset net nearby, the one of four to seven loads nearest to the
group, so it has room under release 1.3's eight loads a leaf and none under the compact
derivative's four. The registers on that net are kept with their clock leaves, and the loads of
those leaves with their clock pins alone. Every net goes back through its buffers, inverters,
delay cells and clock gates to a port or to the first other cell.
"""

import argparse
import json
import os
import re

DRIVER_PINS = ("X", "Y", "GCLK", "Q", "L_LO", "L_HI")
REGISTER = re.compile(r"sg13g2_(sdfrbpq|dfrbp)")
UPSTREAM = re.compile(r"sg13g2_(buf|inv|dlygate4sd\d|s?lgcp)_")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--group", default="spare_g00")
    parser.add_argument("--loads", type=int, nargs=2, default=[4, 7], metavar=("LEAST", "MOST"),
                        help="loads of the reset net kept")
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
    driver_of = {name: inst for name, pins in nets.items() for inst, pin in pins
                 if inst in cells and pin in DRIVER_PINS}

    # The group and its one reset net
    plan = json.load(open(args.plan))
    all_groups = len(plan["groups"])
    group = next((group for group in plan["groups"] if group["name"] == args.group), None)
    if group is None:
        raise SystemExit(f"make_case: {args.group} is not in the plan")
    members = {member["name"] for member in group["spares"] + group["ties"]}
    centre = group["centre"]

    def distance(inst):
        at = cells[inst]["at"]
        return abs(at[0] - centre[0]) + abs(at[1] - centre[1])

    least, most = args.loads
    resets = [name for name, pins in nets.items()
              if name in driver_of and not name.startswith("spare_g")
              and any(pin == "RESET_B" for _, pin in pins)
              and least <= sum(inst != "PIN" and pin not in DRIVER_PINS for inst, pin in pins) <= most]
    reset = min(resets, key=lambda name: (distance(driver_of[name]), name))
    registers = {inst for inst, pin in nets[reset] if pin == "RESET_B"}

    # Their clock leaves, whole
    leaves = {net_of[(inst, "CLK")] for inst in registers if (inst, "CLK") in net_of}
    kept = members | {inst for leaf in leaves for inst, _ in nets[leaf] if inst in cells}
    chosen = {reset} | leaves | {name for name, pins in nets.items() if any(inst in members for inst, _ in pins)}

    # Drivers back to a port or another cell
    pending = list(chosen)
    while pending:
        name = pending.pop()
        if name not in driver_of or name.startswith("spare_g"):
            continue
        inst = driver_of[name]
        kept.add(inst)
        if UPSTREAM.match(cells[inst]["master"]):
            upstream = net_of.get((inst, "CLK" if "lgcp" in cells[inst]["master"] else "A"))
            if upstream and upstream not in chosen:
                chosen.add(upstream)
                pending.append(upstream)

    # DEF of the kept cells and nets
    os.makedirs(args.out, exist_ok=True)
    written = []
    for name in sorted(chosen):
        pins = [(inst, pin) for inst, pin in nets[name] if inst == "PIN" or inst in kept]
        written.append(f"- {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in pins) + " + USE SIGNAL ;")
    components = [cells[name]["text"] for name in sorted(kept, key=lambda n: (n not in members, n))]
    with open(os.path.join(args.out, "case.def"), "w") as out:
        out.write(f"# Spare check case for the reset leaf limit, written by make_case.py from release 1.3's routed\n"
                  f"# build: group {args.group} and the reset net {reset}\n")
        out.write("\n".join(header) + "\n")
        out.write(f"COMPONENTS {len(components)} ;\n")
        out.write("".join(f"    {statement} ;\n" for statement in components))
        out.write("END COMPONENTS\n")
        out.write(f"NETS {len(written)} ;\n")
        out.write("".join(f"    {net}\n" for net in written))
        out.write("END NETS\nEND DESIGN\n")

    # Netlist of the group
    pins_of = {}
    for line in written:
        name = line.split()[1]
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", line):
            pins_of.setdefault(inst, []).append((pin, name))
    with open(os.path.join(args.out, "case.v"), "w") as out:
        out.write("// Spare check case, written by make_case.py: the spares of the case's group\n")
        out.write("module tdi_corrector;\n")
        for member in group["ties"] + group["spares"]:
            connections = ", ".join(f".{pin}({net})" for pin, net in sorted(pins_of.get(member["name"], [])))
            out.write(f" {member['master']} {member['name']} ({connections});\n")
        out.write("endmodule\n")

    # The group's spares as inserted
    with open(os.path.join(args.out, "placed.txt"), "w") as out:
        out.write(f"# name master x_um y_um orient, the lines of group {args.group}, written by make_case.py\n")
        out.writelines(line for line in open(args.placed) if line.split()[:1] and line.split()[0] in members)

    # Plan of the group; the synthesized cells scale with the groups so that the share holds
    plan["groups"] = [group]
    plan["synth_cells"] = plan["synth_cells"] // all_groups
    with open(os.path.join(args.out, "plan.json"), "w") as out:
        json.dump(plan, out, indent=1)
        out.write("\n")
    print(f"case: {len(components)} components, {len(written)} nets; reset net {reset} with "
          f"{len(registers)} loads, {distance(driver_of[reset]):.0f} um from the group's centre")


if __name__ == "__main__":
    main()
