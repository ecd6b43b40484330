#!/usr/bin/env python3
"""Broken copies of the case for spare registers on the trees, one fault each.

crowded: group 16's spare registers clocked from a tie cell, and every clock leaf and reset net
given eight more loads; gated_clock: a spare register of group 1 on a gated clk leaf;
tied_reset: a spare register's RESET_B on a tie cell of group 2; tied_enable: a spare register's
SCE on a tie cell of group 16; open_chain: a spare register's SCD cut from its chain;
loose_data: a spare register's D on scan_en instead of a tie cell.
"""

import os
import re
import sys

DRIVER_PINS = ("X", "Y", "GCLK", "Q", "L_LO", "L_HI")


def verilog_name(name):
    name = name.replace("\\", "")
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


def net_lines(def_text):
    return {match.group(1): match.group(0) for match in re.finditer(r"^\s*- (\S+) \(.*\+ USE SIGNAL ;$", def_text, re.M)}


def move(def_text, netlist, inst, pin, net):
    """The pin taken off its net and put on another one, or left open when net is None."""
    lines = net_lines(def_text)
    old = [name for name, line in lines.items() if f" ( {inst} {pin} )" in line]
    if len(old) != 1:
        sys.exit(f"break: {inst} {pin} is on {len(old)} nets")
    def_text = def_text.replace(lines[old[0]], lines[old[0]].replace(f" ( {inst} {pin} )", ""), 1)
    if net is not None:
        line = net_lines(def_text)[net]
        def_text = def_text.replace(line, line.replace(" + USE SIGNAL ;", f" ( {inst} {pin} ) + USE SIGNAL ;"), 1)
    statement = re.compile(rf"^( \S+ {re.escape(inst)} \(.*?\.{pin}\()[^)]*(\))", re.M)
    netlist, count = statement.subn(lambda m: m.group(1) + ("" if net is None else verilog_name(net)) + m.group(2),
                                    netlist)
    if count != 1:
        sys.exit(f"break: {inst} {pin} not in the netlist")
    return def_text, netlist


def clock_leaves(def_text):
    """Nets with register clock pins: the port behind each, and whether a clock gate is on the way."""
    masters = dict(re.findall(r"^\s*- (\S+) (sg13g2_\w+) \+", def_text, re.M))
    pins = {name: re.findall(r"\( (\S+) (\S+) \)", line) for name, line in net_lines(def_text).items()}
    driver_of, net_of = {}, {}
    for name, members in pins.items():
        for inst, pin in members:
            net_of[(inst, pin)] = name
            if inst in masters and pin in DRIVER_PINS:
                driver_of[name] = inst
    leaves = {}
    for name in sorted(pins):
        if not any(pin == "CLK" and masters.get(inst, "").startswith("sg13g2_sdfrbpq") for inst, pin in pins[name]):
            continue
        net, gated = name, False
        while net in driver_of:
            inst = driver_of[net]
            gated |= bool(re.match(r"sg13g2_s?lgcp", masters[inst]))
            net = net_of.get((inst, "CLK" if "lgcp" in masters[inst] else "A"))
        ports = [pin for inst, pin in pins.get(net, []) if inst == "PIN"]
        leaves[name] = (ports[0] if ports else None, gated)
    return leaves


def main():
    case, out = sys.argv[1], sys.argv[2]
    os.makedirs(out, exist_ok=True)
    def_text = open(os.path.join(case, "good.def")).read()
    netlist = open(os.path.join(case, "good.v")).read()
    cases = {}

    # Spare registers off the trees where the trees have no room
    text, verilog = def_text, netlist
    for register in ("spare_g16_sdfrbpq_0", "spare_g16_sdfrbpq_1"):
        text, verilog = move(text, verilog, register, "CLK", "spare_g16_lo3")

    # Leaves of hclk keep their room, so that the group of the register file fails for clk alone
    leaves = clock_leaves(text)

    def crowd(match):
        name = match.group(1)
        if name.startswith("spare_g") or not (leaves.get(name, (None,))[0] == "clk" or " RESET_B )" in match.group(0)):
            return match.group(0)
        return match.group(0).replace(" + USE", "".join(f" ( crowd_{n} A )" for n in range(8)) + " + USE", 1)
    cases["crowded"] = (re.sub(r"^\s*- (\S+) .*\+ USE SIGNAL ;$", crowd, text, flags=re.M), verilog)

    # One fault on one pin each
    leaf = min(name for name, (port, gated) in clock_leaves(def_text).items() if port == "clk" and gated)
    cases["gated_clock"] = move(def_text, netlist, "spare_g01_sdfrbpq_0", "CLK", leaf)
    cases["tied_reset"] = move(def_text, netlist, "spare_g02_sdfrbpq_1", "RESET_B", "spare_g02_lo3")
    cases["tied_enable"] = move(def_text, netlist, "spare_g16_sdfrbpq_0", "SCE", "spare_g16_lo3")
    cases["open_chain"] = move(def_text, netlist, "spare_g01_sdfrbpq_1", "SCD", None)
    enable = [name for name, line in net_lines(def_text).items() if " ( spare_g02_sdfrbpq_0 SCE )" in line]
    cases["loose_data"] = move(def_text, netlist, "spare_g02_sdfrbpq_0", "D", enable[0])

    for name, (text, verilog) in cases.items():
        with open(os.path.join(out, f"{name}.def"), "w") as handle:
            handle.write(text)
        with open(os.path.join(out, f"{name}.v"), "w") as handle:
            handle.write(verilog)
    print(f"broken cases in {out}: {' '.join(cases)} (gated leaf {leaf})")


if __name__ == "__main__":
    main()
