#!/usr/bin/env python3
"""The spare check's case for gated spare registers, from the case of clocked spare registers.

Each group's spare clock gate is wired as release 3.1 wires it: CLK onto the free clk leaf of the
group's registers, SCE onto their scan_en net and GCLK onto a new net spare_gNN_gclk that clocks
the group's clk registers. Where a gate clocks two registers, a clock buffer is put on that net as
the clock tree builder does. GATE goes onto the Q of the group's spare_gNN_sdfrbpq_1, whose net
becomes spare_gNN_gate_hold and keeps its scan hop. The first register of the register file's
group goes onto the hclk leaf and the reset net of u_ahb_regs.ctrl_req_q instead.
"""

import argparse
import json
import os
import re

REGISTER = re.compile(r"sg13g2_(sdfrbpq|dfrbp)")
GATE = re.compile(r"sg13g2_s?lgcp")
HCLK_NEIGHBOUR = "u_ahb_regs.ctrl_req_q$_DFFE_PN0P_"


def verilog_name(name):
    name = name.replace("\\", "")
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", required=True, help="folder of the case of clocked spare registers")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(os.path.join(args.case, "good.def")).read()
    plan = json.load(open(os.path.join(args.case, "plan.json")))
    header = [line for line in text[:text.index("\nCOMPONENTS")].splitlines() if not line.startswith("#")]
    components = [statement.strip() for statement in
                  text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")].split(";")[1:] if statement.strip()]
    masters = {}
    places = {}
    for statement in components:
        match = re.match(r"- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \) (\S+)", statement)
        masters[match.group(1)] = match.group(2)
        places[match.group(1)] = (int(match.group(3)), int(match.group(4)), match.group(5))
    nets = {}
    for line in text[text.index("\nNETS") + 1:text.index("END NETS")].splitlines()[1:]:
        match = re.match(r"\s*- (\S+) (.*) \+ USE SIGNAL ;$", line)
        if not match:
            raise SystemExit(f"make_case: unparsed net line '{line.strip()}'")
        nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))

    def net_of(inst, pin):
        found = [name for name, pins in nets.items() if (inst, pin) in pins]
        if len(found) != 1:
            raise SystemExit(f"make_case: {inst} {pin} is on {len(found)} nets")
        return found[0]

    def move(inst, pin, net):
        nets[net_of(inst, pin)].remove((inst, pin))
        nets.setdefault(net, []).append((inst, pin))

    # Gates onto the trees, registers behind them
    wiring = []
    for group in plan["groups"]:
        gate = [spare["name"] for spare in group["spares"] if GATE.match(spare["master"])][0]
        registers = [spare["name"] for spare in group["spares"] if REGISTER.match(spare["master"])]
        if "register file" in group.get("label", ""):
            hclk_register = registers.pop(0)
            move(hclk_register, "CLK", net_of(HCLK_NEIGHBOUR, "CLK"))
            move(hclk_register, "RESET_B", net_of(HCLK_NEIGHBOUR, "RESET_B"))
            wiring.append(f"{hclk_register} on {net_of(hclk_register, 'CLK')}")
        move(gate, "CLK", net_of(registers[0], "CLK"))
        move(gate, "SCE", net_of(registers[0], "SCE"))
        gated_clock = f"{group['name']}_gclk"
        nets[gated_clock] = [(gate, "GCLK")]
        if len(registers) > 1:
            buffer = f"clkbuf_0_{gated_clock}"
            x, y, orient = places[gate]
            components.append(f"- {buffer} sg13g2_buf_16 + SOURCE TIMING + PLACED ( {x + 4800} {y} ) {orient}")
            nets[gated_clock].append((buffer, "A"))
            nets[f"clknet_0_{gated_clock}"] = [(buffer, "X")]
            gated_clock = f"clknet_0_{gated_clock}"
        for register in registers:
            move(register, "CLK", gated_clock)
        wiring.append(f"{gate} on {net_of(gate, 'CLK')}, {' '.join(registers)} on {gated_clock}")

        # GATE held by the second register, still on its scan hop
        holder = f"{group['name']}_sdfrbpq_1"
        if holder not in registers:
            raise SystemExit(f"make_case: {holder} is not behind {gate}")
        hold = f"{group['name']}_gate_hold"
        nets[hold] = nets.pop(net_of(holder, "Q"))
        move(gate, "GATE", hold)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "good.def"), "w") as out:
        out.write("# Spare check case for gated spare registers, written by make_case.py from the case of clocked\n"
                  "# spare registers: each group's registers behind its spare clock gate, which its second register\n"
                  "# holds\n")
        out.write("\n".join(header) + "\n")
        out.write(f"COMPONENTS {len(components)} ;\n")
        out.write("".join(f"    {statement} ;\n" for statement in components))
        out.write("END COMPONENTS\n")
        out.write(f"NETS {len(nets)} ;\n")
        out.write("".join(f"    - {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in pins) + " + USE SIGNAL ;\n"
                          for name, pins in sorted(nets.items())))
        out.write("END NETS\nEND DESIGN\n")

    # Netlist of the spares from the case's own nets
    pins_of = {}
    for name, pins in nets.items():
        for inst, pin in pins:
            pins_of.setdefault(inst, []).append((pin, name))
    with open(os.path.join(args.out, "good.v"), "w") as out:
        out.write("// Spare check case, written by make_case.py: the spares of the case's groups\n")
        out.write("module tdi_corrector;\n")
        for group in plan["groups"]:
            for member in group["ties"] + group["spares"]:
                connections = ", ".join(f".{pin}({verilog_name(net)})"
                                        for pin, net in sorted(pins_of.get(member["name"], [])))
                out.write(f" {member['master']} {member['name']} ({connections});\n")
        out.write("endmodule\n")

    with open(os.path.join(args.out, "plan.json"), "w") as out:
        json.dump(plan, out, indent=1)
        out.write("\n")
    print(f"case: {len(components)} components, {len(nets)} nets; " + "; ".join(wiring))


if __name__ == "__main__":
    main()
