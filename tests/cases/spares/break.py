#!/usr/bin/env python3
"""Broken copies of the spare check's case, one fault each.

missing_kind: a NOR gate of group 0 removed; open_input: a NAND input of group 1 cut from its tie;
moved: the multiplexer of group 2 one site east; far: a register moved where no group reaches;
no_room: every clock and reset net given eight more loads, so that none has room for an ECO register.
"""

import json
import os
import re
import shutil
import sys


def write_case(out, name, def_text, netlist, plan_path):
    with open(os.path.join(out, f"{name}.def"), "w") as handle:
        handle.write(def_text)
    with open(os.path.join(out, f"{name}.v"), "w") as handle:
        handle.write(netlist)
    shutil.copy(plan_path, os.path.join(out, f"{name}.json"))


def once(pattern, replacement, text, flags=0):
    result, count = re.subn(pattern, replacement, text, count=1, flags=flags)
    if count != 1:
        sys.exit(f"break: no match for {pattern}")
    return result


def main():
    case, out = sys.argv[1], sys.argv[2]
    os.makedirs(out, exist_ok=True)
    def_text = open(os.path.join(case, "good.def")).read()
    netlist = open(os.path.join(case, "good.v")).read()
    plan_path = os.path.join(case, "plan.json")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))

    # A kind missing
    text = once(r"^\s*- spare_g00_nor2_1 .*\n", "", def_text, re.M)
    text = re.sub(r" \( spare_g00_nor2_1 \S+ \)", "", text)
    write_case(out, "missing_kind", text, once(r"^\s*sg13g2_\w+ spare_g00_nor2_1 \(.*?\);\n", "", netlist, re.M | re.S),
               plan_path)

    # An input left open
    text = once(r" \( spare_g01_nand2_0 B \)", "", def_text)
    write_case(out, "open_input", text,
               once(r"(spare_g01_nand2_0 \(.*?)\.B\(\w+\)", r"\1.B()", netlist, re.S), plan_path)

    # A spare moved by one site
    def shift(match):
        return f"{match.group(1)}{int(match.group(2)) + 480} {match.group(3)}"
    text = once(r"(- spare_g02_mux2_0 \S+ \+ FIXED \( )(\d+) (\d+)", shift, def_text)
    write_case(out, "moved", text, netlist, plan_path)

    # A register beyond every group: the free point farthest from all groups' centres
    plan = json.load(open(plan_path))
    centres = [g["centre"] for g in plan["groups"]]
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", def_text).groups()]
    points = [(x, y) for x in range(int(die[0]) + 40, int(die[2]) - 40, 20)
              for y in range(int(die[1]) + 40, int(die[3]) - 40, 20)]
    far = max(points, key=lambda p: min(abs(p[0] - c[0]) + abs(p[1] - c[1]) for c in centres))
    register = re.search(r"^\s*- ((?!spare_g)\S+) sg13g2_sdfrbpq_1 \+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", def_text, re.M)
    text = def_text.replace(register.group(0), register.group(0).replace(
        f"( {register.group(2)} {register.group(3)} )", f"( {far[0] * units} {far[1] * units} )"), 1)
    write_case(out, "far", text, netlist, plan_path)
    # No clock leaf or reset net with room
    def crowd(match):
        if re.fullmatch(r"spare_g\d+_lo\d+", match.group(1)):
            return match.group(0)
        return match.group(0).replace(" + USE", "".join(f" ( crowd_{n} A )" for n in range(8)) + " + USE", 1)
    text = re.sub(r"^\s*- (\S+) .*\+ USE SIGNAL ;$", crowd, def_text, flags=re.M)
    write_case(out, "no_room", text, netlist, plan_path)
    print(f"broken cases in {out}: missing_kind open_input moved far (register {register.group(1)} at {far}) no_room")


if __name__ == "__main__":
    main()
