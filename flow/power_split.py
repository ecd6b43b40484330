#!/usr/bin/env python3
"""Split two routed layouts' sign-off power by repair kind, clock part and register unit, and their
routed wire by net class."""
import argparse
import os
import re
import shlex
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_breakdown as breakdown
from power_breakdown import Failure, Table, fail, register_unit

# The instance table must add up to the sign-off figure within this fraction
breakdown.TOLERANCE = 0.01

# Buffers and inverters of these repair steps split a net, and the wire behind them goes to the
# class of the net they were put on
REPAIR_BUFFERS = ("rebuffer", "fanout", "hold", "input", "output", "load_slew", "max_cap")
RESET_CELLS = ("reset_tree_", "reset_release_")
RESET_SYNC = "u_reset_sync."
KERNEL_UNITS = ("u_kernel_table", "u_kernel_mem")
WRAPPERS = ("u_row_mem_", "u_acc_mem_")
SCAN_PINS = ("SCD", "SI")
SCAN_ENABLE = "scan_en"
LANE = re.compile(r"\.g_lane\[(\d+)\]")

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Routed DEF

ROUTING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


class Routed:
    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.die = None
        self.components = {}
        self.nets = []
        self.read()

    def statements(self, lines, end, number):
        tokens = []
        for line in lines:
            number[0] += 1
            words = line.split()
            if not tokens and words[:2] == ["END", end]:
                return
            tokens.extend(words)
            if tokens and tokens[-1] == ";":
                yield tokens
                tokens = []
        fail(f"{self.path}: ends inside {end}")

    def read(self):
        try:
            lines = open(self.path)
        except OSError as error:
            fail(f"cannot read DEF {self.path}: {error}")
        number = [0]
        declared = {}
        with lines:
            for line in lines:
                number[0] += 1
                words = line.split()
                if not words:
                    continue
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    self.dbu = int(words[3])
                elif words[0] == "DIEAREA" and len(words) >= 9 and self.dbu:
                    self.die = (int(words[6]) - int(words[2])) / self.dbu, \
                        (int(words[7]) - int(words[3])) / self.dbu
                elif words[0] == "COMPONENTS":
                    declared["COMPONENTS"] = int(words[1])
                    for tokens in self.statements(lines, "COMPONENTS", number):
                        if tokens[0] != "-" or len(tokens) < 4:
                            fail(f"{self.path}:{number[0]}: cannot read component '{' '.join(tokens[:4])}'")
                        self.components[unescape(tokens[1])] = tokens[2]
                    if len(self.components) != declared["COMPONENTS"]:
                        fail(f"{self.path}: {len(self.components)} components, "
                             f"{declared['COMPONENTS']} declared")
                elif words[0] == "NETS":
                    if self.dbu is None:
                        fail(f"{self.path}: NETS before UNITS DISTANCE MICRONS")
                    declared["NETS"] = int(words[1])
                    for tokens in self.statements(lines, "NETS", number):
                        self.nets.append(self.net(tokens, number[0]))
                    if len(self.nets) != declared["NETS"]:
                        fail(f"{self.path}: {len(self.nets)} nets, {declared['NETS']} declared")
        if "COMPONENTS" not in declared:
            fail(f"{self.path}: no COMPONENTS section")
        if "NETS" not in declared:
            fail(f"{self.path}: no NETS section")
        signal = [net for net in self.nets if net[1] not in ("POWER", "GROUND")]
        if not any(length > 0 for _, _, _, length in signal):
            fail(f"{self.path}: no routed wire on any signal net")
        for name, _, pins, length in signal:
            if length == 0 and len(pins) > 1:
                fail(f"{self.path}: net {name} joins {len(pins)} pins but has no routed wire")

    def net(self, tokens, line):
        where = f"{self.path}:{line}"
        if tokens[0] != "-" or len(tokens) < 3:
            fail(f"{where}: cannot read net '{' '.join(tokens[:4])}'")
        name = unescape(tokens[1])
        pins = []
        index = 2
        while tokens[index] == "(":
            close = tokens.index(")", index)
            if close < index + 3:
                fail(f"{where}: net {name} has a short connection")
            inst, pin = tokens[index + 1], tokens[index + 2]
            pins.append(("" if inst == "PIN" else unescape(inst), unescape(pin)))
            index = close + 1
        use = "SIGNAL"
        length = 0
        count = len(tokens)
        while index < count:
            token = tokens[index]
            if token == ";":
                break
            if token != "+" or index + 1 >= count:
                fail(f"{where}: net {name}: cannot read '{token}'")
            keyword = tokens[index + 1]
            index += 2
            if keyword in ROUTING:
                index, wire = self.wiring(tokens, index, where, name)
                length += wire
            elif keyword == "USE":
                use = tokens[index]
                index += 1
            else:
                while tokens[index] not in ("+", ";"):
                    index += 1
        return name, use, pins, length / self.dbu

    def wiring(self, tokens, index, where, name):
        length = 0
        last = None
        fresh = True
        while True:
            token = tokens[index]
            if token in ("+", ";"):
                return index, length
            if fresh:
                last = None
                fresh = False
                index += 1
            elif token == "NEW":
                fresh = True
                index += 1
            elif token == "(":
                close = index + 3 if tokens[index + 3] == ")" else index + 4
                if tokens[close] != ")":
                    fail(f"{where}: net {name}: cannot read point at '{' '.join(tokens[index:index + 5])}'")
                x, y = tokens[index + 1], tokens[index + 2]
                try:
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                except (TypeError, ValueError):
                    fail(f"{where}: net {name}: bad point '{' '.join(tokens[index:close + 1])}'")
                if last is not None:
                    length += abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
                index = close + 1
            elif token == "RECT":
                if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    fail(f"{where}: net {name}: cannot read RECT")
                index += 7
            elif token == "VIRTUAL":
                last = None
                index += 1
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            else:
                index += 1


# Layout

class Layout:
    def __init__(self, signoff_dir, def_path, netlist_path, label):
        self.label = label

        # The power figure is looked at ahead of the DEF, which takes the longest to read
        breakdown.read_report(signoff_dir)
        self.routed = Routed(def_path)
        self.run = breakdown.Run(signoff_dir, netlist_path, label)
        self.design = self.run.design
        self.cells = self.run.cells
        if not self.run.tree:
            fail(f"no clock tree cell is reached from the {' and '.join(breakdown.CLOCK_PORTS)} ports")
        if not self.run.register_clock:
            fail("no register is clocked from the clock ports")
        self.match_components()
        self.map_nets()
        self.find_scopes()

    def kind(self, inst):
        return self.cells[self.design.cell_of[inst]]["kind"]

    def match_components(self):
        design = self.design
        for inst, cell in self.routed.components.items():
            if inst in design.cell_of:
                if design.cell_of[inst] != cell:
                    fail(f"{inst} is {cell} in the DEF but {design.cell_of[inst]} in the netlist")
            elif cell not in self.cells or self.cells[cell]["kind"] != "physical":
                fail(f"{inst} ({cell}) is in the DEF but not in the netlist")
        missing = [inst for inst in design.cell_of if inst not in self.routed.components]
        if missing:
            fail(f"{len(missing)} netlist instances are not in the DEF (first {missing[0]})")

    def map_nets(self):
        design = self.design
        pin_net = {}
        for table in (design.drivers, design.loads):
            for net, pins in table.items():
                for pin in pins:
                    pin_net[pin] = net
        self.wire = defaultdict(float)
        self.def_nets = defaultdict(list)
        self.clock_nets = set()
        for name, use, pins, length in self.routed.nets:
            if use in ("POWER", "GROUND"):
                continue
            nets = {pin_net.get(pin) for pin in pins}
            if None in nets:
                pin = next(pin for pin in pins if pin not in pin_net)
                fail(f"DEF net {name}: pin {pin[0] or 'PIN'} {pin[1]} is on no netlist net")
            if len(nets) != 1:
                fail(f"DEF net {name} joins {len(nets)} netlist nets")
            net = nets.pop()
            self.wire[net] += length
            self.def_nets[net].append(name)
            if use == "CLOCK":
                self.clock_nets.add(net)
        for net in set(design.drivers) | set(design.loads):
            pins = design.drivers.get(net, []) + design.loads.get(net, [])
            if net not in self.def_nets and len(pins) > 1:
                fail(f"netlist net {net} ({len(pins)} pins) is not in the DEF")

    # scopes: a unit and, inside the datapath, a lane

    def named_scope(self, inst):
        if inst.startswith("spare_"):
            return ("spare cells", None)
        kind = self.kind(inst)
        if kind == "macro":
            return (inst.split(".")[0], None)
        if kind == "register":
            lane = LANE.search(inst)
            if inst.startswith("u_datapath.") and lane:
                return (register_unit(inst), int(lane.group(1)))
            return (register_unit(inst), None)
        return None

    def is_repair(self, inst):
        return ("." not in inst and inst.startswith(REPAIR_BUFFERS)
                and self.kind(inst) in ("buffer", "inverter"))

    def find_scopes(self):
        """Logic cells carry no hierarchy in their names, so each takes the scope of the
        registers, SRAM inputs or ports its output reaches in the fewest logic cells."""
        design = self.design
        run = self.run
        gate_scopes = defaultdict(Counter)
        for inst, (_, gates) in run.register_clock.items():
            if gates:
                gate_scopes[gates[-1]][self.named_scope(inst)] += 1

        def endpoint(inst, pin):
            if not inst:
                return ("ports", None)
            kind = self.kind(inst)
            if kind == "gate" and not design.is_clock_pin(inst, pin):
                scopes = gate_scopes.get(inst)
                return scopes.most_common(1)[0][0] if scopes else ("clock gates", None)
            if kind in ("register", "macro") or inst.startswith("spare_"):
                return self.named_scope(inst)
            if inst in run.tree:
                return ("clock tree", None)
            return None

        self.reach = {}
        pending = set()
        for start in design.cell_of:
            if start in self.reach or self.named_scope(start) or start in run.tree \
                    or not design.outputs.get(start):
                continue
            stack = [start]
            while stack:
                inst = stack[-1]
                if inst in self.reach:
                    stack.pop()
                    continue
                pending.add(inst)
                depths = {}
                waiting = False
                for net in design.outputs.get(inst, []):
                    for sink, pin in design.loads.get(net, []):
                        scope = endpoint(sink, pin)
                        if scope is not None:
                            depths[scope] = 0
                            continue
                        if not sink or sink in run.tree or not design.outputs.get(sink):
                            continue
                        if sink not in self.reach:
                            if sink in pending:
                                fail(f"combinational loop through {sink}")
                            stack.append(sink)
                            waiting = True
                            continue
                        step = 0 if self.is_repair(sink) else 1
                        for scope, depth in self.reach[sink].items():
                            if scope not in depths or depth + step < depths[scope]:
                                depths[scope] = depth + step
                if waiting:
                    continue
                pending.discard(inst)
                self.reach[inst] = depths
                stack.pop()
        self.scope = {}
        for inst, depths in self.reach.items():
            if not depths:
                self.scope[inst] = None
                continue
            nearest = min(depths.values())
            scopes = [scope for scope, depth in depths.items() if depth == nearest]
            self.scope[inst] = scopes[0] if len(scopes) == 1 else shared_scope(scopes)

    def unit_of(self, inst):
        if not inst:
            return ("ports", None)
        return self.named_scope(inst) or self.scope.get(inst)

    # net classes

    def net_groups(self):
        """Each net whose driver is not a repair buffer, with the nets behind its repair buffers
        and the pins that they reach."""
        design = self.design
        for net in sorted(set(design.drivers) | set(design.loads) | set(self.wire)):
            driver = design.drivers.get(net)
            if driver and driver[0][0] and self.is_repair(driver[0][0]):
                continue
            members = [net]
            sinks = []
            for member in members:
                for inst, pin in design.loads.get(member, []):
                    if inst and self.is_repair(inst):
                        members.extend(design.outputs[inst])
                    elif not inst or design.outputs.get(inst) or self.kind(inst) == "register":
                        sinks.append((inst, pin))
            yield net, (driver[0][0] if driver else None), members, sinks

    def classify(self, net, driver, members, sinks):
        design = self.design
        run = self.run
        if (driver and driver in run.tree) or any(member in self.clock_nets for member in members) \
                or (driver == "" and design.drivers[net][0][1] in breakdown.CLOCK_PORTS):
            return "clock"
        if driver is None:
            return "other"
        if driver.startswith(RESET_CELLS + (RESET_SYNC,)) \
                or any(inst.startswith(RESET_CELLS) for inst, _ in sinks):
            return "reset tree"
        if driver.startswith("spare_") and all(inst.startswith("spare_") for inst, _ in sinks):
            return "spares"
        if driver and self.kind(driver) == "tie":
            return "tie"
        if sinks and all(inst and pin in SCAN_PINS and self.kind(inst) == "register"
                         for inst, pin in sinks):
            return "scan hops"
        if driver == "" and design.drivers[net][0][1] == SCAN_ENABLE:
            return "scan enable"
        if driver == "" or (sinks and all(not inst for inst, _ in sinks)):
            return "ports"
        if self.kind(driver) == "macro" or any(inst and self.kind(inst) == "macro" for inst, _ in sinks):
            return "SRAM data and address"
        scope = self.unit_of(driver)
        if scope is None:
            return "other"
        lanes = {found[1] for found in map(self.unit_of, (inst for inst, _ in sinks))
                 if found is not None and found[1] is not None}
        if scope[0] in KERNEL_UNITS and lanes:
            return "kernel taps to the lanes"
        if scope[0].startswith(WRAPPERS) and lanes:
            return "SRAM read data to the lanes"
        if scope[1] is None and len(lanes) > 1:
            return "control broadcast to the lanes"
        if scope[1] is not None and lanes - {scope[1]}:
            return "lane crossings"
        if scope[0] == "ports":
            return "data to output ports"
        return "data " + scope[0]

    def wire_classes(self):
        classes = defaultdict(lambda: [0, 0.0])
        for net, driver, members, sinks in self.net_groups():
            name = self.classify(net, driver, members, sinks)
            entry = classes[name]
            for member in members:
                entry[0] += len(self.def_nets.get(member, ()))
                entry[1] += self.wire.get(member, 0.0)
        total = sum(length for _, length in classes.values())
        routed = sum(self.wire.values())
        if abs(total - routed) > 1e-6 * routed:
            fail(f"net classes hold {total:.1f} um of the {routed:.1f} um routed")
        return classes


def shared_scope(scopes):
    units = {lane_free(unit) for unit, _ in scopes}
    lanes = {lane for _, lane in scopes}
    if len(units) == 1:
        return (units.pop(), None)
    return ("shared by units", lanes.pop() if len(lanes) == 1 else None)


def lane_free(unit):
    return re.sub(r"\.g_lane\[\d+\]$", "", unit)


# Tables

WIRE_ORDER = ("data ", "control broadcast", "lane crossings", "kernel taps", "SRAM read", "SRAM data",
              "ports", "scan enable", "scan hops", "clock", "reset", "tie", "spares", "other")

NET_CLASSES = (
    ("clock", "USE CLOCK in the DEF, driven by a clock tree cell or clock gate, or the clk and hclk "
              "ports."),
    ("reset tree", "Driven by a reset_tree_* or reset_release_* cell or by u_reset_sync, or with a "
                   "load on a reset_tree_* or reset_release_* cell (the reset multiplexer)."),
    ("spares", "Driven by a spare_* cell, with only spare_* loads."),
    ("tie", "Driven by a tie cell (sg13g2_tiehi, sg13g2_tielo)."),
    ("scan hops", "Loads are only scan inputs (SCD, SI) of registers."),
    ("scan enable", "The scan_en port and its buffer tree."),
    ("ports", "Driven by an input port, or with only output ports for loads."),
    ("SRAM data and address", "Driven by an SRAM macro or with a load on one."),
    ("kernel taps to the lanes", "Driven in u_kernel_table or u_kernel_mem, with a load in a lane."),
    ("SRAM read data to the lanes", "Driven in a u_row_mem_* or u_acc_mem_* wrapper, with a load "
                                    "in a lane."),
    ("control broadcast to the lanes", "Driven outside the lanes (no g_lane scope), with loads in "
                                       "two or more lanes."),
    ("lane crossings", "Driven in one lane, with a load in another lane."),
    ("data UNIT", "Driven by a register, SRAM wrapper register or logic cell of the unit. Logic "
                  "cells carry no hierarchy in their names, so each takes the unit of the registers, "
                  "SRAM inputs, clock gates and output ports that its output reaches through the "
                  "fewest logic cells. A cell that reaches several lanes of one unit equally near "
                  "takes the unit without a lane (u_datapath.u_x_interp), and one that reaches "
                  "several units equally near is shared by units. Logic that reaches only output "
                  "ports is data to output ports, and used spare cells are data spare cells."),
    ("other", "Undriven nets, and logic that reaches no register, SRAM, clock gate or port."),
)

REPAIR_KINDS = {
    "repair: rebuffer": "setup: rebuffer",
    "repair: fanout buffers": "setup: fanout buffers",
    "repair: load slew buffers": "slew: load slew buffers",
    "repair: max cap buffers": "capacitance: max cap buffers",
    "repair: input port buffers": "port buffers: inputs",
    "repair: output port buffers": "port buffers: outputs",
    "repair: remapped logic": "remapped logic",
}


def wire_rank(name):
    for rank, prefix in enumerate(WIRE_ORDER):
        if name.startswith(prefix):
            return rank, name
    return len(WIRE_ORDER), name


class Split:
    def __init__(self, layout):
        self.layout = layout
        run = layout.run
        self.power = {inst: row[4] * 1e3 for inst, row in run.power.items()}
        self.driven = defaultdict(float)
        for inst, nets in layout.design.outputs.items():
            self.driven[inst] = sum(layout.wire.get(net, 0.0) for net in nets)

    def group(self, inst):
        if inst.startswith(RESET_CELLS):
            return "reset tree buffers"
        label = self.layout.run.unit(inst)
        if label.startswith("registers"):
            return "spare registers" if inst.startswith("spare_") else "registers"
        for prefix, group in (("SRAM", "SRAM macros"), ("clock", "clock network"),
                              ("repair", "repair cells"), ("reset", "reset tree buffers"),
                              ("ECO", "ECO cells"), ("other logic", "other logic")):
            if label.startswith(prefix):
                return group
        return "tie, diode, fill and physical cells"

    def summary(self):
        layout = self.layout
        sums = defaultdict(lambda: [0, 0.0])
        for inst, value in self.power.items():
            entry = sums[self.group(inst)]
            entry[0] += 1
            entry[1] += value
        reported = layout.run.figures["power_mw"]
        table = Table("Power summary", [("group", "s"), ("cells", "d"), ("mW", ".3f"), ("share %", ".1f")],
                      note="Sign-off's instance table, every row counted once. The total must be "
                           "within 1% of report.json's power_mw.")
        for name in ("SRAM macros", "registers", "spare registers", "clock network", "repair cells",
                     "reset tree buffers", "ECO cells", "other logic", "tie, diode, fill and physical cells"):
            if name in sums:
                table.add(name, sums[name][0], sums[name][1], 100 * sums[name][1] / reported)
        total = sum(value for _, value in sums.values())
        table.add("total", sum(count for count, _ in sums.values()), total, 100 * total / reported)
        table.add("report.json power_mw", None, reported, 100.0)
        return table

    def repairs(self):
        layout = self.layout
        rows = defaultdict(lambda: [0, 0.0, 0.0])
        for inst, value in self.power.items():
            label = layout.run.unit(inst)
            if label == "repair: hold and delay cells":
                cell = layout.design.cell_of.get(inst, "")
                kind = "hold: delay cells" if cell.startswith("sg13g2_dlygate") else "hold: buffers"
            elif label.startswith("repair"):
                kind = REPAIR_KINDS.get(label, label)
            else:
                continue
            rows[kind][0] += 1
            rows[kind][1] += value
            rows[kind][2] += self.driven[inst]
        table = Table("Repair cells by kind", [("kind", "s"), ("cells", "d"), ("mW", ".3f"),
                                               ("wire um", ".0f")],
                      note="Kinds are told by the names the layout steps give new cells. Setup repair "
                           "also resizes cells, which keep their names, so resized cells cannot be told "
                           "apart and stay with the other logic. The placement repair and the ECO name "
                           "their slew and capacitance buffers alike, so those rows hold both steps' "
                           "buffers. Wire is the routed length of the nets the cells drive.")
        order = ["setup: rebuffer", "setup: fanout buffers", "hold: buffers", "hold: delay cells",
                 "slew: load slew buffers", "capacitance: max cap buffers", "port buffers: inputs",
                 "port buffers: outputs", "remapped logic"]
        for kind in order + sorted(set(rows) - set(order)):
            if kind in rows:
                table.add(kind, *rows[kind])
        table.add("total", *[sum(row[column] for row in rows.values()) for column in range(3)])
        return table

    def clock(self):
        layout = self.layout
        run = layout.run
        rows = defaultdict(lambda: [0, 0.0, 0.0])
        for inst, node in run.tree.items():
            clock = node["clock"]
            if layout.kind(inst) == "gate":
                part = f"clock gates on {clock}"
            elif node["gates"]:
                part = f"{clock} gated branches"
            else:
                part = f"{clock} free tree"
            rows[part][0] += 1
            rows[part][1] += self.power[inst]
            rows[part][2] += self.driven[inst]
        for inst, value in self.power.items():
            label = run.unit(inst)
            if label.startswith(("clock gates off", "clock buffers off")):
                rows[label][0] += 1
                rows[label][1] += value
                rows[label][2] += self.driven[inst]
        table = Table("Clock network", [("part", "s"), ("cells", "d"), ("mW", ".3f"), ("wire um", ".0f")],
                      note="Traced from the clk and hclk ports through buffers, inverters and clock "
                           "gates. Gated branches are the buffers below a clock gate. Wire is the "
                           "routed length of the nets the cells drive.")
        order = ["clk free tree", "clk gated branches", "clock gates on clk", "clock gates on hclk",
                 "hclk free tree", "hclk gated branches"]
        for part in order + sorted(set(rows) - set(order)):
            if part in rows:
                table.add(part, *rows[part])
        table.add("total", *[sum(row[column] for row in rows.values()) for column in range(3)])
        return table

    def registers(self):
        layout = self.layout
        rows = defaultdict(lambda: [0, 0.0])
        for inst, value in self.power.items():
            label = layout.run.unit(inst)
            if not label.startswith("registers"):
                continue
            unit = "spare registers (spare_*)" if inst.startswith("spare_") else label[len("registers "):]
            rows[unit][0] += 1
            rows[unit][1] += value
        table = Table("Registers by unit", [("unit", "s"), ("registers", "d"), ("mW", ".3f")],
                      note="A register's own power (internal, switching of Q and leakage). Its leaf "
                           "clock buffers are in the clock network.")
        for unit in sorted(rows, key=lambda unit: (unit.startswith("spare"), unit)):
            table.add(unit, *rows[unit])
        table.add("total", *[sum(row[column] for row in rows.values()) for column in range(2)])
        return table

    def wire(self):
        classes = self.layout.wire_classes()
        total = sum(length for _, length in classes.values())
        table = Table("Routed wire by net class", [("class", "s"), ("nets", "d"), ("um", ".0f"),
                                                    ("share %", ".1f")],
                      note="Routed length of every signal net in the DEF's NETS section. A net behind "
                           "a repair buffer or inverter counts with the net the repair split.")
        for name in sorted(classes, key=wire_rank):
            nets, length = classes[name]
            table.add(name, nets, length, 100 * length / total)
        table.add("total", sum(nets for nets, _ in classes.values()), total, 100.0)
        return table

    def tables(self):
        return [self.summary(), self.repairs(), self.clock(), self.registers(), self.wire()]


def inputs_table(layouts, arguments):
    rows = [[name] for name in ("sign-off folder", "routed DEF", "netlist", "die (um)",
                                "components in the DEF")]
    for layout, paths in zip(layouts, arguments):
        die = layout.routed.die
        values = list(paths) + [f"{die[0]:.2f} x {die[1]:.2f}" if die else "not in the DEF",
                                str(len(layout.routed.components))]
        for row, value in zip(rows, values):
            row.append(value)
    header = ["input"] + [layout.label for layout in layouts]
    return breakdown.render("Inputs", header, rows, ["s"] * 3, True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--first", nargs=3, required=True, metavar=("SIGNOFF_DIR", "DEF", "NETLIST"))
    parser.add_argument("--second", nargs=3, required=True, metavar=("SIGNOFF_DIR", "DEF", "NETLIST"))
    parser.add_argument("--labels", nargs=2, default=("first", "second"), metavar=("FIRST", "SECOND"))
    parser.add_argument("--out", help="reStructuredText document to write (default: standard output)")
    args = parser.parse_args()

    try:
        layouts = [Layout(*paths, label) for paths, label in zip((args.first, args.second), args.labels)]
        splits = [Split(layout).tables() for layout in layouts]
    except Failure as error:
        print(f"power_split: error: {error}", file=sys.stderr)
        return 1

    labels = args.labels
    command = "flow/power_split.py " + " ".join(shlex.quote(arg) for arg in sys.argv[1:])
    title = f"Power and wire split: {labels[0]} against {labels[1]}"
    lines = [title, "=" * len(title), "", f"Generated by ``{command}``.", "",
             f"Change is {labels[0]} minus {labels[1]}.", ""]
    lines.append(inputs_table(layouts, (args.first, args.second)))
    for first, second in zip(*splits):
        lines.append(breakdown.render_compare(first, second, labels, True))
    classes = Table("Net classes", [("class", "s"), ("recognized by", "s")],
                    note="A net takes the first class that fits, in this order. Nets split by a repair "
                         "buffer or inverter (those named rebuffer, fanout, hold, input, output, "
                         "load_slew and max_cap) are classed as one, by the driver ahead of the "
                         "buffers and the loads behind them.")
    for name, rule in NET_CLASSES:
        classes.add(name, rule)
    lines.append(breakdown.render_single(classes, True))
    text = "\n".join(lines).rstrip() + "\n"
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
