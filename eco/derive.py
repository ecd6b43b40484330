#!/usr/bin/env python3
"""Cells of the counter ECO, from the patched synthesis and the routed release netlist.

The patched synthesis shows which counters now hold: each such counter has a term that reads all
sixteen of its own bits and nothing else (the full detector). Those cells are copied as they are.
The term then gates the counter's increment where the release's carry chain takes it, at the
polarity that the chain uses, so that the rest of the release's logic stays as routed.
"""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK"}
COUNTER = re.compile(r"^\\?u_sequencer\.counter_q\[(\d+)\]$")
NAMES = ["frames", "dropped", "malformed", "overrun", "enc_reuse", "lines", "partial"]
WIDTH = 16

# Gate for the release's increment net, by the polarity of that net and of the full term:
# master, pin of the increment, pin of the term, output
GATES = {
    ("low", "high"): ("sg13g2_or2_1", "A", "B", "X"),
    ("low", "low"): ("sg13g2_nand2b_1", "A_N", "B", "Y"),
    ("high", "high"): ("sg13g2_nor2b_1", "B_N", "A", "Y"),
    ("high", "low"): ("sg13g2_and2_1", "A", "B", "X"),
}

# Functions of the cells that a full term may hold
FUNCTIONS = {
    "and": all, "or": any,
    "nand": lambda values: not all(values), "nor": lambda values: not any(values),
    "buf": all, "inv": lambda values: not values[0],
}


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.cells = {}
        pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
        for master, name, body in pattern.findall(text):
            pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body)}
            self.cells[name] = (master, pins)
        if not self.cells:
            sys.exit(f"derive: no cells read from {path}")
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = name
                else:
                    self.loads[net].append((name, pin))

    def master(self, name):
        return self.cells[name][0]

    def is_register(self, name):
        master = self.master(name)
        return "df" in master or master.startswith("RM_") or "lgcp" in master

    def inputs(self, name):
        return [(pin, net) for pin, net in self.cells[name][1].items() if pin not in OUTPUT_PINS]

    def output(self, name):
        nets = [net for pin, net in self.cells[name][1].items() if pin in OUTPUT_PINS]
        return nets[0] if nets else None


def counter_bits(netlist):
    """Counter number -> list of its sixteen Q nets, bit 0 first."""
    bits = collections.defaultdict(dict)
    for net in netlist.driver:
        match = COUNTER.match(net)
        if match:
            index = int(match.group(1))
            bits[index // WIDTH][index % WIDTH] = net
    return {counter: [found[bit] for bit in range(WIDTH)] for counter, found in bits.items()
            if len(found) == WIDTH}


def support(netlist, net, memo):
    """Register outputs and ports behind a net, through combinational cells."""
    if net in memo:
        return memo[net]
    memo[net] = frozenset()
    cell = netlist.driver.get(net)
    if cell is None or netlist.is_register(cell):
        result = frozenset([net])
    else:
        result = frozenset().union(*(support(netlist, source, memo) for _, source in netlist.inputs(cell)))
    memo[net] = result
    return result


def full_detectors(netlist):
    """Counter -> (output net, cells) of the largest term over exactly its own sixteen bits."""
    memo = {}
    found = {}
    for counter, bits in counter_bits(netlist).items():
        own = frozenset(bits)
        terms = [name for name in netlist.cells
                 if not netlist.is_register(name) and netlist.output(name) is not None
                 and support(netlist, netlist.output(name), memo) == own]
        if not terms:
            continue
        cone = set()
        for name in terms:
            stack = [name]
            while stack:
                cell = stack.pop()
                if cell in cone:
                    continue
                cone.add(cell)
                for _, net in netlist.inputs(cell):
                    source = netlist.driver.get(net)
                    if source is not None and not netlist.is_register(source):
                        stack.append(source)
        tops = [name for name in terms
                if not any(load in terms for load, _ in netlist.loads[netlist.output(name)])]
        if len(tops) != 1:
            sys.exit(f"derive: counter {counter} has {len(tops)} full terms in the patched synthesis")
        found[counter] = (tops[0], bits, sorted(cone))
    return found


def evaluate(netlist, cell, values):
    """Value of a cell's output, with the nets in values set."""
    base = re.match(r"sg13g2_([a-z]+?)\d*_\d+$", netlist.master(cell))
    if base is None or base.group(1) not in FUNCTIONS:
        sys.exit(f"derive: no function for {netlist.master(cell)} in a full term")
    inputs = []
    for _, net in netlist.inputs(cell):
        if net not in values:
            values[net] = evaluate(netlist, netlist.driver[net], values)
        inputs.append(values[net])
    return FUNCTIONS[base.group(1)](inputs)


def term_polarity(netlist, top, bits):
    """'high' if the term is 1 exactly when all bits are 1, 'low' if it is 0 exactly then."""
    ones = evaluate(netlist, top, {bit: True for bit in bits})
    others = {evaluate(netlist, top, {bit: bit != skip for bit in bits}) for skip in bits}
    if others == {not ones}:
        return "high" if ones else "low"
    sys.exit(f"derive: the term {top} is not a full detector")


def forward_registers(netlist, net, seen=None):
    """Registers that a net reaches through combinational cells."""
    seen = set() if seen is None else seen
    reached = set()
    for cell, pin in netlist.loads[net]:
        if cell in seen:
            continue
        seen.add(cell)
        if netlist.is_register(cell):
            reached.add((cell, pin))
        elif netlist.output(cell) is not None:
            reached |= forward_registers(netlist, netlist.output(cell), seen)
    return reached


def increment_net(netlist, bits):
    """The net that the counter's bit 0 toggles on, its polarity and its loads in the chain."""
    lsb = netlist.driver[bits[0]]
    toggle = netlist.driver[netlist.cells[lsb][1]["D"]]
    master = netlist.master(toggle)
    others = [net for _, net in netlist.inputs(toggle) if net != bits[0]]
    if len(others) != 1 or not re.match(r"sg13g2_x(n)?or2_\d", master):
        sys.exit(f"derive: bit 0 of {bits[0]} is not a toggle ({master})")
    net = others[0]
    polarity = "low" if "xnor" in master else "high"
    own = {netlist.driver[bit] for bit in bits}
    chain, other = [], []
    for cell, pin in netlist.loads[net]:
        registers = forward_registers(netlist, netlist.output(cell)) if not netlist.is_register(cell) \
            else {(cell, pin)}
        cells = {register for register, register_pin in registers if register_pin == "D"}
        if cells and cells <= own and all(register_pin == "D" for _, register_pin in registers):
            chain.append((cell, pin))
        else:
            other.append((cell, pin))
    if not chain:
        sys.exit(f"derive: no carry-chain load on {net}")
    return net, polarity, chain, other


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def tcl_name(name):
    return "{" + name.lstrip("\\") + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL's synthesis")
    parser.add_argument("--release", required=True, help="routed netlist of the release")
    parser.add_argument("--out", required=True, help="Tcl plan for the ECO stage")
    args = parser.parse_args()
    sys.setrecursionlimit(200000)

    patched = Netlist(args.patched)
    release = Netlist(args.release)
    detectors = full_detectors(patched)
    release_bits = counter_bits(release)
    if len(release_bits) != 7:
        sys.exit(f"derive: the release netlist has {len(release_bits)} counters, not 7")

    cells, rewires, report = [], [], []
    for counter in sorted(detectors):
        top, bits, cone = detectors[counter]
        name = NAMES[counter]
        if [b.lstrip("\\") for b in bits] != [b.lstrip("\\") for b in release_bits[counter]]:
            sys.exit(f"derive: counter {counter} bits differ between the netlists")
        rename = {}
        for index, cell in enumerate(cone):
            rename[patched.output(cell)] = f"eco_{name}_n{index}"
        full_net = rename[patched.output(top)]
        for index, cell in enumerate(cone):
            pins = []
            for pin, net in patched.cells[cell][1].items():
                if net in rename:
                    pins += [pin, rename[net]]
                elif COUNTER.match(net):
                    pins += [pin, tcl_name(net)]
                else:
                    sys.exit(f"derive: {cell} of counter {counter} reads {net}")
            cells.append(f"  {{eco_{name}_{index} {patched.master(cell)} {tcl_list(pins)}}}")

        net, polarity, chain, other = increment_net(release, release_bits[counter])
        term = term_polarity(patched, top, bits)
        master, increment_pin, full_pin, output_pin = GATES[(polarity, term)]
        gated = f"eco_{name}_increment"
        cells.append(f"  {{eco_{name}_gate {master} {tcl_list([increment_pin, tcl_name(net), full_pin, full_net, output_pin, gated])}}}")
        for cell, pin in chain:
            rewires.append(f"  {{{tcl_name(cell)} {pin} {gated}}}")
        report.append(f"# counter {counter} ({name}): full term of {len(cone)} cells "
                      f"({', '.join(sorted(collections.Counter(patched.master(c) for c in cone)))}), "
                      f"active {term}, increment {net.lstrip(chr(92))} active {polarity}, "
                      f"{len(chain)} chain loads moved, {len(other)} other loads kept")

    held = sorted(detectors)
    with open(args.out, "w") as plan:
        plan.write("# Generated by eco/derive.py from the patched synthesis and the routed release netlist\n")
        plan.write("\n".join(report) + "\n")
        plan.write(f"set eco_held_counters {{{' '.join(NAMES[c] for c in held)}}}\n")
        plan.write("set eco_cells {\n" + "\n".join(cells) + "\n}\n")
        plan.write("set eco_rewires {\n" + "\n".join(rewires) + "\n}\n")
    print("\n".join(report))
    print(f"derive: {len(cells)} cells, {len(rewires)} pins moved, counters held: "
          f"{', '.join(NAMES[c] for c in held)}")


if __name__ == "__main__":
    main()
