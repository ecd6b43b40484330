#!/usr/bin/env python3
"""Trim a routed build's files to the spare check's case: rows, registers, spares and tie nets."""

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
    args = parser.parse_args()

    text = open(args.def_file).read()
    header = [line for line in text[:text.index("\nCOMPONENTS")].splitlines()
              if re.match(r"(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA|ROW) ", line)]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")].split(";")[1:]
    kept = [c.strip() for c in components
            if re.match(r"\s*- spare_g", c) or re.match(r"\s*- \S+ sg13g2_(sdfrbpq|dfrbp)", c)]
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    tie_nets = []
    for chunk in re.split(r"^\s*- ", nets, flags=re.M)[1:]:
        name = chunk.split(None, 1)[0]
        if re.fullmatch(r"spare_g\d+_lo\d+", name):
            head = re.split(r"\+|;", chunk, 1)[0].split(None, 1)[1]
            pins = " ".join(f"( {inst} {pin} )" for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
            tie_nets.append(f"- {name} {pins} + USE SIGNAL ;")

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "good.def"), "w") as out:
        out.write("# Spare check case, written by make_case.py from a routed build: registers, spares and tie nets\n")
        out.write("\n".join(header) + "\n")
        out.write(f"COMPONENTS {len(kept)} ;\n")
        out.write("".join(f"    {c} ;\n" for c in kept))
        out.write("END COMPONENTS\n")
        out.write(f"NETS {len(tie_nets)} ;\n")
        out.write("".join(f"    {n}\n" for n in tie_nets))
        out.write("END NETS\nEND DESIGN\n")

    netlist = open(args.netlist).read()
    spares = re.findall(r"^\s*sg13g2_\w+\s+spare_g\S+\s*\(.*?\);", netlist, re.M | re.S)
    with open(os.path.join(args.out, "good.v"), "w") as out:
        out.write("// Spare check case, written by make_case.py from a routed build's netlist\n")
        out.write("module tdi_corrector;\n")
        out.write("\n".join(spares) + "\nendmodule\n")

    shutil.copy(args.plan, os.path.join(args.out, "plan.json"))
    shutil.copy(args.placed, os.path.join(args.out, "placed.txt"))
    print(f"case: {len(kept)} components, {len(tie_nets)} tie nets, {len(spares)} spares in the netlist")


if __name__ == "__main__":
    main()
