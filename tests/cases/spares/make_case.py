#!/usr/bin/env python3
"""Trim a routed build's files to the spare check's case: rows, registers, spares, tie nets, clock and reset nets.

With --used, the cells and nets that a metal ECO's list names are kept as well, and the list is copied.
"""

import argparse
import os
import re
import shutil


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--used", metavar="CONNECTIONS", help="a metal ECO's list of pin moves")
    args = parser.parse_args()

    listed_cells = set()
    listed_nets = set()
    if args.used:
        for line in open(args.used):
            words = line.split()
            if len(words) == 4 and not line.lstrip().startswith("#"):
                listed_cells.add(words[0])
                listed_nets.add(words[3])

    text = open(args.def_file).read()
    header = [line for line in text[:text.index("\nCOMPONENTS")].splitlines()
              if re.match(r"(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA|ROW) ", line)]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")].split(";")[1:]
    kept = [c.strip() for c in components
            if re.match(r"\s*- spare_g", c) or re.match(r"\s*- \S+ sg13g2_(sdfrbpq|dfrbp)", c)
            or re.match(r"\s*- (\S+)", c) and re.match(r"\s*- (\S+)", c).group(1).replace("\\", "") in listed_cells]
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    net_pins = {}
    for chunk in re.split(r"^\s*- ", nets, flags=re.M)[1:]:
        name = chunk.split(None, 1)[0]
        head = re.split(r"\+|;", chunk, 1)[0].split(None, 1)[1]
        net_pins[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)

    # Tie nets, and the clock and reset nets of the registers with the tree up to the ports, so
    # that the check's list of clock leaves and reset nets with room sees what it sees on the layout
    by_name = {re.match(r"\s*- (\S+)", c).group(1): c.strip() for c in components if c.strip()}
    kept_names = {re.match(r"\s*- (\S+)", c).group(1) for c in kept}
    driver_pins = ("X", "Y", "GCLK", "Q", "L_LO", "L_HI")
    input_of = {}
    for name, pins in net_pins.items():
        for inst, pin in pins:
            if pin in ("A", "CLK"):
                input_of.setdefault((inst, pin), name)
    chosen = set()
    pending = [name for name, pins in net_pins.items()
               if re.fullmatch(r"spare_g\d+_lo\d+", name)
               or any(pin in ("CLK", "RESET_B") and inst in kept_names for inst, pin in pins)]
    while pending:
        name = pending.pop()
        if name in chosen:
            continue
        chosen.add(name)
        for inst, pin in net_pins[name]:
            if pin not in driver_pins or inst == "PIN" or inst not in by_name:
                continue
            if inst not in kept_names:
                kept.append(by_name[inst])
                kept_names.add(inst)
            if any(pin == "RESET_B" for _, pin in net_pins[name]):
                continue
            for upstream in (input_of.get((inst, "A")), input_of.get((inst, "CLK"))):
                if upstream:
                    pending.append(upstream)
    # The ECO's nets with all their pins, but not the logic behind them
    chosen |= {name for name in net_pins if name.replace("\\", "") in listed_nets}
    missing = listed_nets - {name.replace("\\", "") for name in chosen}
    missing |= listed_cells - {name.replace("\\", "") for name in kept_names}
    if missing:
        raise SystemExit(f"make_case: listed cells or nets not in the DEF: {' '.join(sorted(missing))}")
    tie_nets = []
    for name in sorted(chosen):
        pins = " ".join(f"( {inst} {pin} )" for inst, pin in net_pins[name])
        tie_nets.append(f"- {name} {pins} + USE SIGNAL ;")

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "good.def"), "w") as out:
        out.write("# Spare check case, written by make_case.py from a routed build: registers, spares, tie nets and clock and reset nets"
                  + (", and the cells and nets of a metal ECO's list\n" if args.used else "\n"))
        out.write("\n".join(header) + "\n")
        out.write(f"COMPONENTS {len(kept)} ;\n")
        out.write("".join(f"    {c} ;\n" for c in kept))
        out.write("END COMPONENTS\n")
        out.write(f"NETS {len(tie_nets)} ;\n")
        out.write("".join(f"    {n}\n" for n in tie_nets))
        out.write("END NETS\nEND DESIGN\n")

    netlist = open(args.netlist).read()
    spares = re.findall(r"^\s*sg13g2_\w+\s+spare_g\S+\s*\(.*?\);", netlist, re.M | re.S)
    listed = []
    if listed_cells:
        listed = [statement for statement, name in
                  re.findall(r"^(\s*sg13g2_\w+\s+\\?(\S+)\s*\(.*?\);)", netlist, re.M | re.S)
                  if name in listed_cells and not name.startswith("spare_g")]
    with open(os.path.join(args.out, "good.v"), "w") as out:
        out.write("// Spare check case, written by make_case.py from a routed build's netlist\n")
        out.write("module tdi_corrector;\n")
        out.write("\n".join(spares + listed) + "\nendmodule\n")

    shutil.copy(args.plan, os.path.join(args.out, "plan.json"))
    shutil.copy(args.placed, os.path.join(args.out, "placed.txt"))
    if args.used:
        shutil.copy(args.used, os.path.join(args.out, "connections.txt"))
    print(f"case: {len(kept)} components, {len(tie_nets)} nets, {len(spares)} spares in the netlist"
          + (f" and {len(listed)} of the design's cells from the list" if args.used else ""))


if __name__ == "__main__":
    main()
