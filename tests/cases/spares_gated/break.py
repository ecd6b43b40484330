#!/usr/bin/env python3
"""Broken copies of the case for gated spare registers, one fault each.

free_clock: a register of group 2 on its gate's clk leaf instead of the gate; other_gate: a
register of group 16 behind the gate of group 1; gate_tied_low: group 1's gate with GATE back on
its tie-low; gate_from_other: group 16's GATE on the Q of its first register, whose D is on a
functional net; holder_data: the D of group 2's holding register on a functional net;
holder_free_clock: group 16's holding register on its gate's clk leaf; tied_enable: group 2's
gate with SCE on its tie-low; gated_leaf: group 1's gate on a gated clk leaf; no_tie_high: group
16 without its tie-high.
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


def net_of(def_text, inst, pin):
    found = [name for name, line in net_lines(def_text).items() if f" ( {inst} {pin} )" in line]
    if len(found) != 1:
        sys.exit(f"break: {inst} {pin} is on {len(found)} nets")
    return found[0]


def move(def_text, netlist, inst, pin, net):
    """The pin taken off its net and put on another one."""
    lines = net_lines(def_text)
    old = net_of(def_text, inst, pin)
    def_text = def_text.replace(lines[old], lines[old].replace(f" ( {inst} {pin} )", ""), 1)
    line = net_lines(def_text)[net]
    def_text = def_text.replace(line, line.replace(" + USE SIGNAL ;", f" ( {inst} {pin} ) + USE SIGNAL ;"), 1)
    statement = re.compile(rf"^( \S+ {re.escape(inst)} \(.*?\.{pin}\()[^)]*(\))", re.M)
    netlist, count = statement.subn(lambda m: m.group(1) + verilog_name(net) + m.group(2), netlist)
    if count != 1:
        sys.exit(f"break: {inst} {pin} not in the netlist")
    return def_text, netlist


def add_net(def_text, netlist, name, driver, pin):
    """A new net driven by one cell's output, with no loads yet."""
    count = len(net_lines(def_text)) + 1
    def_text = re.sub(r"^NETS \d+ ;", f"NETS {count} ;", def_text, flags=re.M)
    def_text = def_text.replace("END NETS", f"    - {name} ( {driver} {pin} ) + USE SIGNAL ;\nEND NETS", 1)
    netlist, changed = re.subn(rf"^( \S+ {re.escape(driver)} \()\)", rf"\g<1>.{pin}({name}))", netlist, flags=re.M)
    if changed != 1:
        sys.exit(f"break: {driver} is not an unconnected cell of the netlist")
    return def_text, netlist


def gated_leaves(def_text):
    """Clock leaves below one of the design's clock gates, back to the clk port."""
    masters = dict(re.findall(r"^\s*- (\S+) (sg13g2_\w+) \+", def_text, re.M))
    pins = {name: re.findall(r"\( (\S+) (\S+) \)", line) for name, line in net_lines(def_text).items()}
    driver_of, net_of_pin = {}, {}
    for name, members in pins.items():
        for inst, pin in members:
            net_of_pin[(inst, pin)] = name
            if inst in masters and pin in DRIVER_PINS:
                driver_of[name] = inst
    leaves = []
    for name in sorted(pins):
        if not any(pin == "CLK" and masters.get(inst, "").startswith("sg13g2_sdfrbpq") for inst, pin in pins[name]):
            continue
        net, gates = name, []
        while net in driver_of:
            inst = driver_of[net]
            if "lgcp" in masters[inst]:
                gates.append(inst)
            net = net_of_pin.get((inst, "CLK" if "lgcp" in masters[inst] else "A"))
        ports = [pin for inst, pin in pins.get(net, []) if inst == "PIN"]
        if ports == ["clk"] and gates and not any(gate.startswith("spare_g") for gate in gates):
            leaves.append(name)
    return leaves


def main():
    case, out = sys.argv[1], sys.argv[2]
    os.makedirs(out, exist_ok=True)
    def_text = open(os.path.join(case, "good.def")).read()
    netlist = open(os.path.join(case, "good.v")).read()
    cases = {}

    # Registers off their own gate
    leaf = net_of(def_text, "spare_g02_slgcp_0", "CLK")
    cases["free_clock"] = move(def_text, netlist, "spare_g02_sdfrbpq_0", "CLK", leaf)
    cases["other_gate"] = move(def_text, netlist, "spare_g16_sdfrbpq_0", "CLK", "spare_g01_gclk")

    # Gates that nothing holds, that are tied, or that shift cannot open
    cases["gate_tied_low"] = move(def_text, netlist, "spare_g01_slgcp_0", "GATE", "spare_g01_lo3")
    text, verilog = move(def_text, netlist, "spare_g16_sdfrbpq_0", "D", "u_ahb_regs.op_started_q")
    other = net_of(text, "spare_g16_sdfrbpq_0", "Q")
    cases["gate_from_other"] = move(text, verilog, "spare_g16_slgcp_0", "GATE", other)
    cases["holder_data"] = move(def_text, netlist, "spare_g02_sdfrbpq_1", "D", "u_kernel_table.rdata_q\\[37\\]")
    leaf = net_of(def_text, "spare_g16_slgcp_0", "CLK")
    cases["holder_free_clock"] = move(def_text, netlist, "spare_g16_sdfrbpq_1", "CLK", leaf)
    cases["tied_enable"] = move(def_text, netlist, "spare_g02_slgcp_0", "SCE", "spare_g02_lo3")
    gated = min(gated_leaves(def_text))
    cases["gated_leaf"] = move(def_text, netlist, "spare_g01_slgcp_0", "CLK", gated)

    # A group whose gate no ECO can open
    text, count = re.subn(r"^\s*- spare_g16_tiehi_0 .*;\n", "", def_text, flags=re.M)
    verilog, found = re.subn(r"^ \S+ spare_g16_tiehi_0 \(.*\);\n", "", netlist, flags=re.M)
    if count != 1 or found != 1:
        sys.exit("break: spare_g16_tiehi_0 is not in the case")
    components = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1)) - 1
    cases["no_tie_high"] = re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {components} ;", text, flags=re.M), verilog

    for name, (text, verilog) in cases.items():
        with open(os.path.join(out, f"{name}.def"), "w") as handle:
            handle.write(text)
        with open(os.path.join(out, f"{name}.v"), "w") as handle:
            handle.write(verilog)
    print(f"broken cases in {out}: {' '.join(cases)} (gated leaf {gated})")


if __name__ == "__main__":
    main()
