#!/usr/bin/env python3
"""Break the sign-off power figures down by unit, register group and clock tree."""
import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict, deque

CLOCK_PORTS = ("clk", "hclk")
TOLERANCE = 0.001

# registers of these scopes are listed one level deeper, and by lane where named
SPLIT_SCOPES = ("u_datapath",)
LANE_SCOPES = ("u_datapath.u_x_interp",)

# flat names given by the layout steps, in the order they are listed
LAYOUT_ROWS = (
    ("rebuffer", "repair: rebuffer"),
    ("fanout", "repair: fanout buffers"),
    ("hold", "repair: hold and delay cells"),
    ("input", "repair: input port buffers"),
    ("output", "repair: output port buffers"),
    ("load_slew", "repair: load slew buffers"),
    ("max_cap", "repair: max cap buffers"),
    ("remap", "repair: remapped logic"),
    ("reset_release", "reset tree buffers"),
    ("eco", "ECO cells"),
    ("port_diode", "port diodes"),
)


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


# Liberty

LIB_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def read_liberty(path, cells):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read liberty {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIB_TOKEN.findall(text)

    stack = []
    cell = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            if not stack:
                fail(f"{path}: unbalanced braces")
            kind, _ = stack.pop()
            if kind == "cell":
                cell = None
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        follow = tokens[index + 1] if index + 1 < len(tokens) else ""

        if follow == ":":
            value = unquote(tokens[index + 2]) if index + 2 < len(tokens) else ""
            index += 3
            if cell is not None and not any(kind == "test_cell" for kind, _ in stack):
                scope = [entry for entry in stack if entry[0] in ("pin", "bus")]
                if scope:
                    pin = cell["pins"].setdefault(scope[0][1], {})
                    if token in ("direction", "function"):
                        pin.setdefault(token, value)
                    elif token == "clock" and value.lower() == "true":
                        pin["clock"] = True
                elif token == "clock_gating_integrated_cell" and len(stack) == 2:
                    cell["kind"] = "gate"
            continue

        if follow == "(":
            close = index + 2
            while close < len(tokens) and tokens[close] != ")":
                close += 1
            if close >= len(tokens):
                fail(f"{path}: unterminated group {token}")
            args = [unquote(arg) for arg in tokens[index + 2:close] if arg != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                name = args[0] if args else ""
                stack.append((token, name))
                if token == "cell":
                    cell = cells.setdefault(name, {"kind": "logic", "pins": {}})
                    cell["pins"].clear()
                elif token in ("pin", "bus") and cell is not None:
                    base = name.split("[")[0]
                    if not any(kind in ("pin", "bus", "test_cell") for kind, _ in stack[:-1]):
                        cell["pins"].setdefault(base, {})
                    stack[-1] = (token, base)
                elif token in ("ff", "latch") and cell is not None and len(stack) == 3:
                    if cell["kind"] != "gate":
                        cell["kind"] = "register"
                elif token == "memory" and cell is not None:
                    cell["kind"] = "macro"
                index = close + 2
            else:
                index = close + 1
            continue

        fail(f"{path}: cannot parse near '{token} {follow}'")
    if stack:
        fail(f"{path}: {len(stack)} groups left open at the end")


def finish_cells(cells):
    for name, cell in cells.items():
        pins = {pin: info for pin, info in cell["pins"].items() if info.get("direction") != "internal"}
        cell["pins"] = pins
        inputs = [pin for pin, info in pins.items() if info.get("direction") == "input"]
        outputs = [pin for pin, info in pins.items() if info.get("direction") == "output"]
        cell["outputs"] = outputs
        cell["clock_pins"] = {pin for pin, info in pins.items() if info.get("clock")}
        if cell["kind"] == "logic":
            if not pins:
                cell["kind"] = "physical"
            elif len(inputs) == 1 and len(outputs) == 1:
                function = re.sub(r"[\s()]", "", pins[outputs[0]].get("function", ""))
                if function == inputs[0]:
                    cell["kind"] = "buffer"
                elif function in ("!" + inputs[0], inputs[0] + "'"):
                    cell["kind"] = "inverter"
            elif not inputs and len(outputs) == 1 and pins[outputs[0]].get("function") in ("0", "1"):
                cell["kind"] = "tie"
        for pin, info in pins.items():
            if info.get("direction") not in ("input", "output", "inout"):
                fail(f"liberty cell {name} pin {pin} has no direction")


def liberty_files(signoff_dir):
    script = os.path.join(signoff_dir, "power", "power.tcl")
    try:
        text = open(script).read()
    except OSError as error:
        fail(f"cannot read {script} for the liberty list: {error}")
    match = re.search(r"set ::so::libs \[list ([^\]]*)\]", text)
    if not match:
        fail(f"{script} names no liberty files")
    return re.findall(r'"([^"]+)"', match.group(1))


# Verilog netlist

VLOG_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}:;,.=\#])
""", re.X | re.S)


def tokenize_verilog(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read netlist {path}: {error}")
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = VLOG_TOKEN.match(text, position)
        if not match:
            fail(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            tokens.append(("name", value[1:], line))
        elif kind not in ("space", "comment", "directive"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class Netlist:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize_verilog(path)
        self.position = 0
        self.top = None
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.aliases = []
        self.constants = set()
        self.parse()

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "", -1)

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            fail(f"{self.path}: netlist ends early")
        if expected is not None and token[1] != expected:
            fail(f"{self.path}:{token[2]}: expected '{expected}', found '{token[1]}'")
        self.position += 1
        return token

    def take_name(self):
        token = self.take()
        if token[0] != "name":
            fail(f"{self.path}:{token[2]}: expected a name, found '{token[1]}'")
        return token[1]

    def take_int(self):
        token = self.take()
        if token[0] != "number" or "'" in token[1]:
            fail(f"{self.path}:{token[2]}: expected an index, found '{token[1]}'")
        return int(token[1])

    def parse(self):
        self.take("module")
        self.top = self.take_name()
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                self.take()
            self.take(")")
        self.take(";")

        while True:
            kind, word, line = self.peek()
            if kind == "end" or (word != "endmodule" and self.peek(1)[0] == "end"):
                fail(f"{self.path}: netlist ends before endmodule")
            if word == "endmodule":
                self.take()
                break
            if word in ("input", "output", "inout", "wire"):
                self.declaration()
            elif word == "assign":
                self.assignment()
            elif kind == "name" and (self.peek(1)[0] == "name" or self.peek(1)[1] == "#"):
                self.instance()
            else:
                fail(f"{self.path}:{line}: unsupported statement starting '{word}'")
        if self.peek()[0] != "end":
            fail(f"{self.path}:{self.peek()[2]}: more than one module; a flat netlist is expected")

    def declaration(self):
        direction = self.take()[1]
        if self.peek()[1] == "wire":
            self.take()
        span = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.take_int()
            self.take(":")
            lsb = self.take_int()
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.take_name()
            if span:
                self.vectors[name] = span
            if direction != "wire":
                self.ports[name] = direction
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(";")
            break

    def expand(self, name, span):
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def expression(self):
        kind, word, line = self.peek()
        if word == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression())
                if self.peek()[1] == ",":
                    self.take()
                    continue
                self.take("}")
                return bits
        if kind == "number":
            self.take()
            match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", word)
            if not match:
                fail(f"{self.path}:{line}: unsized constant '{word}' in a connection")
            width = int(match.group(1) or 32)
            return [None] * width
        if kind != "name":
            fail(f"{self.path}:{line}: cannot read connection '{word}'")
        name = self.take_name()
        if self.peek()[1] != "[":
            if name in self.vectors:
                return self.expand(name, self.vectors[name])
            return [name]
        self.take("[")
        first = self.take_int()
        if self.peek()[1] == ":":
            self.take()
            last = self.take_int()
            self.take("]")
            return self.expand(name, (first, last))
        self.take("]")
        return [f"{name}[{first}]"]

    def assignment(self):
        line = self.take("assign")[2]
        target = self.expression()
        self.take("=")
        source = self.expression()
        self.take(";")
        if len(target) != len(source):
            fail(f"{self.path}:{line}: assign of {len(source)} bits to {len(target)}")
        for left, right in zip(target, source):
            if left is None:
                fail(f"{self.path}:{line}: assign to a constant")
            if right is None:
                self.constants.add(left)
            else:
                self.aliases.append((left, right))

    def instance(self):
        _, cell, line = self.take()
        if self.peek()[1] == "#":
            self.take()
            self.take("(")
            depth = 1
            while depth:
                word = self.take()[1]
                depth += {"(": 1, ")": -1}.get(word, 0)
        name = self.take_name()
        if name in self.instances:
            fail(f"{self.path}:{line}: instance {name} appears twice")
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                fail(f"{self.path}:{self.peek()[2]}: {name} connects by position, not by pin name")
            self.take(".")
            pin = self.take_name()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            pins[pin] = bits
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.instances[name] = (cell, pins)


# Connectivity

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.parent = {}
        for left, right in netlist.aliases:
            self.join(left, right)

        self.cell_of = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        self.output_pins = defaultdict(list)
        self.input_net_of = {}
        for name, (cell, pins) in netlist.instances.items():
            if cell not in cells:
                fail(f"{netlist.path}: cell {cell} of {name} is in no liberty file")
            library = cells[cell]["pins"]
            self.cell_of[name] = cell
            for pin, bits in pins.items():
                if pin not in library:
                    fail(f"{netlist.path}: {name} ({cell}) has no pin {pin}")
                direction = library[pin]["direction"]
                for offset, bit in enumerate(bits):
                    if bit is None:
                        continue
                    label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                    net = self.find(bit)
                    if direction == "output":
                        self.drivers[net].append((name, label))
                        self.outputs[name].append(net)
                        self.output_pins[name].append(label)
                    else:
                        self.loads[net].append((name, label))
                        self.input_net_of.setdefault(name, net)

        for port, direction in netlist.ports.items():
            bits = netlist.expand(port, netlist.vectors[port]) if port in netlist.vectors else [port]
            for bit in bits:
                net = self.find(bit)
                if direction == "input":
                    self.drivers[net].append(("", bit))
                else:
                    self.loads[net].append(("", bit))

        for net, drivers in self.drivers.items():
            if len(drivers) > 1:
                names = ", ".join(f"{inst or 'port'}/{pin}" for inst, pin in drivers[:4])
                fail(f"net {net} has {len(drivers)} drivers: {names}")

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def kind(self, inst):
        return self.cells[self.cell_of[inst]]["kind"]

    def is_clock_pin(self, inst, pin):
        return pin.split("[")[0] in self.cells[self.cell_of[inst]]["clock_pins"]


# Power data

def read_instances(signoff_dir):
    path = os.path.join(signoff_dir, "power", "instances.tsv")
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if lines[0] != header:
        fail(f"{path}: unexpected header '{lines[0][:80]}'")
    if lines[-1] == "":
        lines.pop()
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: {len(fields)} fields instead of 6: '{line[:80]}'")
        try:
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            fail(f"{path}:{number}: a power field is not a number: '{line[:80]}'")
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            fail(f"{path}:{number}: internal + switching + leakage differs from total")
        if fields[0] in power:
            fail(f"{path}:{number}: instance {fields[0]} listed twice")
        power[fields[0]] = (fields[1], internal, switching, leakage, total)
    return power


def read_report(signoff_dir):
    path = os.path.join(signoff_dir, "report.json")
    try:
        figures = json.load(open(path))["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read figures from {path}: {error}")
    if "power_mw" not in figures:
        fail(f"{path} has no power_mw figure")
    return figures


def read_activity(signoff_dir):
    path = os.path.join(signoff_dir, "activity", "activity.tcl")
    activity = {}
    if not os.path.exists(path):
        return activity
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(path):
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
    return activity


# Analysis

def register_group(name):
    return re.sub(r"\[\d+\]", "", name.split("$")[0])


def register_unit(name):
    parts = re.split(r"\.(?![^\[]*\])", name.split("$")[0])[:-1]
    if not parts:
        return "(top)"
    depth = 2 if parts[0] in SPLIT_SCOPES and len(parts) > 1 else 1
    unit = ".".join(parts[:depth])
    if unit in LANE_SCOPES and len(parts) > depth and parts[depth].startswith("g_lane"):
        unit += "." + parts[depth]
    return unit


class Run:
    def __init__(self, signoff_dir, netlist_path, label):
        self.label = label
        self.figures = read_report(signoff_dir)
        self.power = read_instances(signoff_dir)
        self.activity = read_activity(signoff_dir)

        cells = {}
        for path in liberty_files(signoff_dir):
            read_liberty(path, cells)
        finish_cells(cells)
        self.cells = cells
        self.design = Design(Netlist(netlist_path), cells)
        self.check_totals()
        self.trace_clocks()

    def check_totals(self):
        instances = self.design.cell_of
        missing = [name for name in instances if name not in self.power]
        if missing:
            fail(f"{len(missing)} netlist instances have no power row (first {missing[0]})")
        for name, (cell, *_) in self.power.items():
            if name in instances:
                if instances[name] != cell:
                    fail(f"{name} is {instances[name]} in the netlist but {cell} in instances.tsv")
            elif cell not in self.cells or self.cells[cell]["kind"] != "physical":
                fail(f"{name} ({cell}) has a power row but is not in the netlist")
        total = sum(row[4] for row in self.power.values()) * 1e3
        reported = self.figures["power_mw"]
        if abs(total - reported) > TOLERANCE * reported:
            fail(f"instances add up to {total:.4f} mW, report.json says {reported:.4f} mW "
                 f"(more than {TOLERANCE:.1%} apart)")
        self.instance_total = total

    def trace_clocks(self):
        design = self.design
        self.tree = {}
        self.register_clock = {}
        self.macro_clock = {}
        self.clock_data_loads = []
        for port in CLOCK_PORTS:
            if port not in design.netlist.ports:
                fail(f"clock port {port} is not in the netlist")
            queue = deque([(design.find(port), 0, ())])
            while queue:
                net, level, gates = queue.popleft()
                for inst, pin in design.loads.get(net, []):
                    if not inst:
                        continue
                    kind = design.kind(inst)
                    clocked = design.is_clock_pin(inst, pin)
                    if kind in ("buffer", "inverter", "gate") and (clocked or kind != "gate"):
                        if inst in self.tree:
                            if self.tree[inst]["clock"] != port:
                                fail(f"{inst} sits on both the {self.tree[inst]['clock']} and {port} trees")
                            continue
                        self.tree[inst] = {"clock": port, "level": level + 1, "gates": gates,
                                           "leaf": False}
                        ahead = gates + (inst,) if kind == "gate" else gates
                        for out in design.outputs[inst]:
                            queue.append((out, level + 1, ahead))
                    elif kind == "register" and clocked:
                        self.register_clock[inst] = (port, gates)
                        self.mark_leaf(net)
                    elif kind == "macro" and clocked:
                        self.macro_clock[(inst, pin)] = (port, gates)
                        self.mark_leaf(net)
                    else:
                        self.clock_data_loads.append((port, inst, pin))

    def mark_leaf(self, net):
        driver = self.design.drivers.get(net)
        if driver and driver[0][0] in self.tree:
            self.tree[driver[0][0]]["leaf"] = True

    def unit(self, inst):
        cell = self.design.cell_of.get(inst) or self.power[inst][0]
        kind = self.cells[cell]["kind"]
        if kind == "macro":
            return "SRAM " + inst.split(".")[0]
        if kind == "register":
            return "registers " + register_unit(inst)
        if inst in self.tree:
            if kind == "gate":
                return "clock network: clock gates"
            if self.tree[inst]["gates"]:
                return "clock network: gated buffers"
            return f"clock network: {self.tree[inst]['clock']} tree"
        if kind == "gate":
            return "clock gates off the traced tree"
        if kind == "physical":
            return "fill and physical cells"
        if kind == "tie":
            return "tie cells"
        for prefix, label in LAYOUT_ROWS:
            if inst.startswith(prefix) and "." not in inst:
                return label
        if inst.startswith("clkbuf"):
            return "clock buffers off the traced tree"
        if cell.startswith("sg13g2_dlygate"):
            return "repair: hold and delay cells"
        return "other logic"

    def source(self, net, limit=64):
        design = self.design
        hops = 0
        while hops < limit:
            driver = design.drivers.get(net)
            if not driver:
                return "constant" if net in design.netlist.constants else "undriven", hops
            inst, pin = driver[0]
            if not inst:
                return f"port {pin}", hops
            kind = design.kind(inst)
            if inst in self.tree:
                return f"{self.tree[inst]['clock']} tree", hops
            if kind == "register":
                return register_group(inst), hops
            if kind == "macro":
                return f"SRAM {inst.split('.')[0]} {pin.split('[')[0]}", hops
            if kind not in ("buffer", "inverter"):
                return None, hops
            net = design.input_net_of[inst]
            hops += 1
        return None, hops

    def sinks(self, net, limit=12):
        design = self.design
        found = Counter()
        seen = {net}
        queue = deque([(net, 0)])
        while queue:
            current, depth = queue.popleft()
            for inst, pin in design.loads.get(current, []):
                if not inst:
                    found[f"port {pin}"] += 1
                    continue
                kind = design.kind(inst)
                if kind == "register":
                    found[register_group(inst)] += 1
                elif kind == "macro":
                    found[f"SRAM {inst.split('.')[0]} {pin.split('[')[0]}"] += 1
                elif kind in ("buffer", "inverter") and depth < limit:
                    for out in design.outputs[inst]:
                        if out not in seen:
                            seen.add(out)
                            queue.append((out, depth + 1))
                else:
                    found["logic"] += 1
        return found


# Tables

class Table:
    def __init__(self, title, columns, compare=None, note=None):
        self.title = title
        self.columns = columns
        self.compare = compare or [name for name, _ in columns[1:]]
        self.note = note
        self.rows = []

    def add(self, *values):
        self.rows.append(values)


def format_value(value, form):
    if value is None or value == "":
        return ""
    if isinstance(value, str) or form in ("s", "n"):
        return str(value)
    text = format(value, form)
    if text.startswith("-") and float(text) == 0:
        text = text[1:]
    return text


def render(title, header, rows, kinds, rst, note=None):
    numeric = [kind not in ("s", "n") for kind in kinds]
    cells = []
    for row in rows:
        line = []
        for column, text in enumerate(row):
            if not text and column == 0:
                text = "-"
            if rst and text and kinds[column] == "n":
                text = f"``{text}``"
            elif rst and text and kinds[column] == "s":
                text = re.sub(r"([*`|]|(?<=\w)_(?=\W|$))", r"\\\1", text)
            line.append(text)
        cells.append(line)
    widths = [max([len(header[column])] + [len(line[column]) for line in cells])
              for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def join(line):
        parts = [text.rjust(width) if numeric[column] else text.ljust(width)
                 for column, (text, width) in enumerate(zip(line, widths))]
        return "  ".join(parts).rstrip()

    out = [title, ("-" if rst else "~") * len(title), ""]
    if note:
        out += [note, ""]
    out += [rule, join(header), rule]
    out += [join(line) for line in cells]
    out += [rule, ""]
    return "\n".join(out)


def render_single(table, rst):
    header = [name for name, _ in table.columns]
    kinds = [form for _, form in table.columns]
    rows = [[format_value(value, form) for value, (_, form) in zip(row, table.columns)]
            for row in table.rows]
    return render(table.title, header, rows, kinds, rst, table.note)


def render_compare(table, other, labels, rst):
    forms = dict(table.columns)
    key_name = table.columns[0][0]
    header = [key_name]
    kinds = [table.columns[0][1]]
    for name in table.compare:
        header += [f"{name} {labels[0]}", f"{name} {labels[1]}"]
        kinds += [forms[name], forms[name]]
        if forms[name] not in ("s", "n"):
            header.append(f"{name} change")
            kinds.append(forms[name])

    first = {row[0]: row for row in table.rows}
    second = {row[0]: row for row in other.rows}
    keys = [row[0] for row in table.rows]
    place = keys.index("total") if "total" in keys else len(keys)
    keys[place:place] = [row[0] for row in other.rows if row[0] not in first]
    positions = {name: index for index, (name, _) in enumerate(table.columns)}
    rows = []
    for key in keys:
        line = [key]
        for name in table.compare:
            form = forms[name]
            index = positions[name]
            value_a = first[key][index] if key in first else None
            value_b = second[key][index] if key in second else None
            line += [format_value(value_a, form), format_value(value_b, form)]
            if form not in ("s", "n"):
                if isinstance(value_a, (int, float)) or isinstance(value_b, (int, float)):
                    text = format_value((value_a or 0) - (value_b or 0), form)
                    line.append(text if text.startswith("-") or float(text) == 0 else "+" + text)
                else:
                    line.append("")
        rows.append(line)
    return render(table.title, header, rows, kinds, rst, table.note)


def build_tables(run):
    design = run.design
    figures = run.figures
    power = run.power
    tables = []

    # sign-off classes
    table = Table("Power by sign-off class", [("class", "s"), ("mW", ".3f"), ("share %", ".1f")],
                  compare=["mW"])
    total = figures["power_mw"]
    for key, label in (("clock_power_mw", "clock"), ("sequential_power_mw", "sequential"),
                       ("combinational_power_mw", "combinational"), ("macro_power_mw", "macro"),
                       ("pad_power_mw", "pad"), ("internal_power_mw", "internal"),
                       ("switching_power_mw", "switching"), ("leakage_power_mw", "leakage")):
        if key in figures:
            table.add(label, figures[key], 100 * figures[key] / total)
    table.add("total", total, 100.0)
    table.add("instances.tsv sum", run.instance_total, 100 * run.instance_total / total)
    if "workload_ns" in figures:
        table.note = (f"Workload {figures['workload_ns'] / 1e3:.1f} us"
                      + (f", {figures['workload_energy_nj']:.0f} nJ." if "workload_energy_nj" in figures
                         else "."))
    tables.append(table)

    # units
    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for inst, (cell, internal, switching, leakage, whole) in power.items():
        entry = sums[run.unit(inst)]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += whole

    def order(unit):
        for rank, prefix in enumerate(("SRAM", "registers", "clock", "repair", "reset", "ECO",
                                       "other logic", "tie", "port", "fill")):
            if unit.startswith(prefix):
                return rank, unit
        return 99, unit

    table = Table("Power by unit", [("unit", "s"), ("cells", "d"), ("internal mW", ".3f"),
                                    ("switching mW", ".3f"), ("leakage uW", ".2f"),
                                    ("total mW", ".3f"), ("share %", ".1f")],
                  compare=["cells", "switching mW", "total mW"])
    everything = [0, 0.0, 0.0, 0.0, 0.0]
    for unit in sorted(sums, key=order):
        count, internal, switching, leakage, whole = sums[unit]
        table.add(unit, count, internal * 1e3, switching * 1e3, leakage * 1e6, whole * 1e3,
                  100 * whole * 1e3 / total)
        everything = [a + b for a, b in zip(everything, sums[unit])]
    table.add("total", everything[0], everything[1] * 1e3, everything[2] * 1e3, everything[3] * 1e6,
              everything[4] * 1e3, 100 * everything[4] * 1e3 / total)
    tables.append(table)

    # register groups
    groups = defaultdict(lambda: {"flops": 0, "power": 0.0, "clocks": set(), "gated": 0,
                                  "plain": 0, "untraced": 0, "gates": set()})
    for inst, cell in design.cell_of.items():
        if run.cells[cell]["kind"] != "register":
            continue
        group = groups[register_group(inst)]
        group["flops"] += 1
        group["power"] += power[inst][4]
        if inst not in run.register_clock:
            group["untraced"] += 1
            continue
        clock, gates = run.register_clock[inst]
        group["clocks"].add(clock)
        if gates:
            group["gated"] += 1
            group["gates"].update(gates)
        else:
            group["plain"] += 1

    table = Table("Power by register group",
                  [("register group", "n"), ("flops", "d"), ("mW", ".3f"), ("uW per flop", ".2f"),
                   ("clock", "s"), ("gating", "s"), ("gates", "d")],
                  compare=["flops", "mW", "uW per flop", "gating"],
                  note="Flop power is the cell's own (internal, switching of Q and leakage); "
                       "the leaf clock buffers are in the clock tree tables.")
    for name in sorted(groups, key=lambda name: -groups[name]["power"]):
        group = groups[name]
        if group["untraced"]:
            gating = "untraced" if group["untraced"] == group["flops"] else "partly untraced"
        elif group["gated"] and group["plain"]:
            gating = "mixed"
        else:
            gating = "gated" if group["gated"] else "ungated"
        table.add(name, group["flops"], group["power"] * 1e3, group["power"] * 1e6 / group["flops"],
                  "/".join(sorted(group["clocks"])) or "none", gating, len(group["gates"]))
    tables.append(table)

    # clock tree
    def tree_power(inst):
        return power[inst][4] * 1e3

    table = Table("Clock tree by part", [("part", "s"), ("cells", "d"), ("mW", ".3f")],
                  note="Leaf cells drive register or SRAM clock pins. Gated parts sit below a clock gate.")
    parts = defaultdict(lambda: [0, 0.0])
    for inst, node in run.tree.items():
        kind = design.kind(inst)
        if kind == "gate":
            part = "clock gates"
        else:
            side = "gated" if node["gates"] else "ungated"
            part = f"{node['clock']} {side} {'leaf' if node['leaf'] else 'trunk'} buffers"
        parts[part][0] += 1
        parts[part][1] += tree_power(inst)
    for part in sorted(parts):
        table.add(part, *parts[part])
    table.add("total", sum(count for count, _ in parts.values()),
              sum(value for _, value in parts.values()))
    tables.append(table)

    table = Table("Clock tree by level", [("clock and level", "s"), ("cells", "d"), ("mW", ".3f"),
                                          ("gated cells", "d"), ("gated mW", ".3f")],
                  note="Level 1 is driven by the clock port. A clock gate counts as a level, "
                       "and the gated columns hold the cells below a gate.")
    levels = defaultdict(lambda: [0, 0.0, 0, 0.0])
    for inst, node in run.tree.items():
        entry = levels[(node["clock"], node["level"])]
        entry[0] += 1
        entry[1] += tree_power(inst)
        if node["gates"]:
            entry[2] += 1
            entry[3] += tree_power(inst)
    for clock, level in sorted(levels):
        table.add(f"{clock} level {level}", *levels[(clock, level)])
    tables.append(table)

    table = Table("Clock tree by cell", [("cell", "n"), ("cells", "d"), ("mW", ".3f")])
    kinds = defaultdict(lambda: [0, 0.0])
    for inst in run.tree:
        kinds[design.cell_of[inst]][0] += 1
        kinds[design.cell_of[inst]][1] += tree_power(inst)
    for cell in sorted(kinds):
        table.add(cell, *kinds[cell])
    tables.append(table)

    table = Table("Clock pins", [("clock pins", "s"), ("pins", "d")])
    pins = Counter()
    for clock, gates in run.register_clock.values():
        pins[f"{clock} registers {'behind a gate' if gates else 'on the ungated tree'}"] += 1
    for clock, gates in run.macro_clock.values():
        pins[f"{clock} SRAM {'behind a gate' if gates else 'on the ungated tree'}"] += 1
    registers = [inst for inst, cell in design.cell_of.items() if run.cells[cell]["kind"] == "register"]
    pins["registers not reached from a clock port"] = len(registers) - len(run.register_clock)
    pins["other loads on clock nets"] = len(run.clock_data_loads)
    for name in sorted(pins):
        table.add(name, pins[name])
    tables.append(table)
    return tables


def net_table(run, count):
    design = run.design
    ranked = sorted(run.power.items(), key=lambda item: -item[1][2])[:count]
    table = Table(f"Top {count} nets by switching power",
                  [("net", "n"), ("driver", "n"), ("cell", "n"), ("switching uW", ".1f"),
                   ("fanout", "d"), ("toggles MHz", ".2f"), ("belongs to", "s")],
                  note="Switching power is the driving instance's. Belongs to names the source "
                       "register group, port, SRAM or clock tree, traced back through buffers and "
                       "inverters, or for logic the register groups it feeds.")
    for inst, (cell, _, switching, _, _) in ranked:
        nets = design.outputs.get(inst, [])
        if not nets:
            table.add("(none)", inst, cell, switching * 1e6, 0, None, "not in the netlist")
            continue
        fanout = sum(len(design.loads.get(net, [])) for net in nets)
        name = nets[0] if len(nets) == 1 else f"{len(nets)} nets"
        pins = design.output_pins[inst]
        toggles = run.activity.get(f"{inst}.{pins[0]}") if len(pins) == 1 else None
        if inst in run.tree:
            node = run.tree[inst]
            where = f"{node['clock']} tree level {node['level']}"
            if node["gates"]:
                where += f", below {node['gates'][-1]}"
        else:
            where, hops = run.source(nets[0])
            if where is not None and hops:
                where += f" through {hops} buffer{'s' if hops > 1 else ''}"
            if where is None:
                feeds = run.sinks(nets[0])
                logic = feeds.pop("logic", 0)
                named = [f"{name} ({number})" for name, number in feeds.most_common(2)]
                if logic:
                    named.append(f"{logic} logic pins")
                where = "logic feeding " + ", ".join(named)
        table.add(name, inst, cell, switching * 1e6, fanout,
                  toggles / 1e6 if toggles is not None else None, where)
    return table


def source_table(run, count):
    design = run.design
    sums = defaultdict(lambda: [0, 0.0])
    for inst, (cell, _, switching, _, _) in run.power.items():
        if switching <= 0 or inst not in design.cell_of:
            continue
        if inst in run.tree:
            node = run.tree[inst]
            source = f"{node['clock']} tree, {'gated' if node['gates'] else 'ungated'}"
        elif design.kind(inst) == "macro":
            source = f"SRAM {inst.split('.')[0]} outputs"
        else:
            source, _ = run.source(design.outputs[inst][0])
            source = source or "logic outputs"
        sums[source][0] += 1
        sums[source][1] += switching * 1e3
    total = sum(value for _, value in sums.values())
    table = Table("Switching power by net source",
                  [("source", "s"), ("nets", "d"), ("switching mW", ".3f"), ("share %", ".1f")],
                  note="Nets driven by buffers and inverters are counted with the register, port, "
                       "SRAM or clock tree they are traced back to.")
    ranked = sorted(sums.items(), key=lambda item: -item[1][1])
    for source, (nets, value) in ranked[:count]:
        table.add(source, nets, value, 100 * value / total)
    rest = ranked[count:]
    if rest:
        value = sum(entry[1] for _, entry in rest)
        table.add(f"{len(rest)} other sources", sum(entry[0] for _, entry in rest), value,
                  100 * value / total)
    table.add("total", sum(nets for nets, _ in sums.values()), total, 100.0)
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff_dir")
    parser.add_argument("netlist")
    parser.add_argument("--compare", nargs=2, metavar=("OTHER_SIGNOFF_DIR", "OTHER_NETLIST"))
    parser.add_argument("--rst", action="store_true", help="write a reStructuredText document")
    parser.add_argument("--nets", type=int, metavar="COUNT",
                        help="list the nets with the highest switching power instead")
    args = parser.parse_args()

    try:
        run = Run(args.signoff_dir, args.netlist, os.path.basename(os.path.normpath(args.signoff_dir)))
        other = None
        if args.compare:
            other = Run(args.compare[0], args.compare[1],
                        os.path.basename(os.path.normpath(args.compare[0])))
            if other.label == run.label:
                run.label, other.label = "first", "second"
    except Failure as error:
        print(f"power_breakdown: error: {error}", file=sys.stderr)
        return 1

    command = "flow/power_breakdown.py " + " ".join(sys.argv[1:])
    if args.rst:
        title = "Switching power by net" if args.nets else "Power breakdown"
        if other:
            title += f": {run.label} against {other.label}"
        print(title)
        print("=" * len(title))
        print()
        print(f"Generated by ``{command}``.")
        print()

    if args.nets:
        print(render_single(net_table(run, args.nets), args.rst))
        print(render_single(source_table(run, args.nets), args.rst))
        return 0

    if other:
        print(f"Change is {run.label} minus {other.label}.")
        print()
        for table, second in zip(build_tables(run), build_tables(other)):
            print(render_compare(table, second, (run.label, other.label), args.rst))
    else:
        for table in build_tables(run):
            print(render_single(table, args.rst))
    return 0


if __name__ == "__main__":
    sys.exit(main())
