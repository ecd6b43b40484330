#!/usr/bin/env python3
"""Row-memory power of release 5.0 estimated from release 4.0's sign-off power run, written as the
run record runs/r37_row48_estimate.rst.

    estimate.py [--run build/compact135/signoff_power] [--out runs/r37_row48_estimate.rst]
"""
import argparse
import os
import re
import sys

KIT_SRAM = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
KIT_CELLS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                         "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
OLD = "RM_IHPSG13_1P_512x64_c2_bm_bist"
NEW = "RM_IHPSG13_1P_256x48_c2_bm_bist"
KERNEL = "RM_IHPSG13_1P_64x64_c2_bm_bist"
BANKS = ("u_row_mem_f0_p0", "u_row_mem_f0_p1", "u_row_mem_f1_p0", "u_row_mem_f1_p1")
MACROS = BANKS + ("u_acc_mem_b0", "u_acc_mem_b1", "u_kernel_mem")
WORD = 48
VOLTAGE = 1.2
GOAL_MW = 65.0
PREVIOUS_GOAL_MW = 70.8
RELEASE40_MW = 69.445
TWIN_MW = 69.891
# The instance table and the Liberty must give each macro's internal power within this fraction
TOLERANCE = 0.001


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


# Liberty

def liberty_groups(text):
    """Nested groups as (kind, argument, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    # Some of the kit's macro files end a quoted attribute without its semicolon
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"\s*;?|[^;{}"]*?\s*;)'
                       r'|(\w+)\s*\(([^)]*)\)\s*;?)', re.S)
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while True:
        match = token.match(text, position)
        if not match:
            if text[position:].strip():
                fail(f"cannot read Liberty near '{text[position:position + 60].strip()}'")
            break
        position = match.end()
        if match.group(1):
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group(0).strip() == "}":
            stack.pop()
            if not stack:
                fail("Liberty closes more groups than it opens")
        elif match.group(3):
            stack[-1][2][match.group(3)] = match.group(4).strip().rstrip(";").strip().strip('"')
        else:
            stack[-1][2][match.group(5)] = match.group(6).strip()
    if len(stack) != 1:
        fail("Liberty ends inside a group")
    return root


def scalar(group, kind):
    found = [child for child in group[3] if child[0] == kind]
    if len(found) != 1:
        fail(f"internal_power has {len(found)} {kind} tables")
    values = found[0][2].get("values")
    if values is None or "," in values:
        fail(f"{kind} is not a scalar table")
    return float(values.strip('"'))


def expand(name):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    return [f"{base}[{index}]" for index in range(low, high + 1)]


class Macro:
    """Pin capacitance, internal energies and leakage of one macro's typical Liberty."""

    def __init__(self, cell, corner="typ_1p20V_25C"):
        self.cell = cell
        self.path = os.path.join(KIT_SRAM, f"{cell}_{corner}.lib")
        try:
            root = liberty_groups(open(self.path).read())
        except OSError as error:
            fail(f"cannot read {self.path}: {error}")
        cells = [group for library in root[3] for group in library[3] if group[0] == "cell" and group[1] == cell]
        if len(cells) != 1:
            fail(f"{self.path}: no cell {cell}")
        body = cells[0]
        self.leakage_nw = float(body[2]["cell_leakage_power"])
        self.capacitance = {}
        self.energy = {}
        self.outputs = set()
        for group in body[3]:
            pins = [group] if group[0] == "pin" else [child for child in group[3] if child[0] == "pin"]
            default = float(group[2].get("capacitance", 0)) if group[0] == "bus" else None
            for pin in pins:
                names = expand(pin[1])
                for name in names:
                    if "capacitance" in pin[2]:
                        self.capacitance[name] = float(pin[2]["capacitance"])
                    elif default is not None:
                        self.capacitance.setdefault(name, default)
                    if pin[2].get("direction", group[2].get("direction")) == "output":
                        self.outputs.add(name)
                for power in (child for child in pin[3] if child[0] == "internal_power"):
                    rise, fall = scalar(power, "rise_power"), scalar(power, "fall_power")
                    for name in names:
                        self.energy.setdefault(name, []).append((power[2].get("when"), rise, fall))
        for name in self.outputs:
            if any(rise or fall for _, rise, fall in self.energy.get(name, [])):
                fail(f"{self.path}: output {name} has internal energy, which the estimate leaves out")
        if not self.energy.get("A_CLK"):
            fail(f"{self.path}: no internal power on A_CLK")

    def access(self, when):
        for condition, rise, _ in self.energy["A_CLK"]:
            if condition and re.sub(r"\s+", "", condition) == when:
                return rise
        fail(f"{self.path}: no A_CLK energy when {when}")


def duty(expression, activity):
    """Probability of a when condition with independent pins, as the power tool takes it."""
    tokens = re.findall(r"\w+(?:\[\d+\])?|[!&|()]", expression)
    position = [0]

    def primary():
        token = tokens[position[0]]
        position[0] += 1
        if token == "!":
            return 1 - primary()
        if token == "(":
            value = either()
            if tokens[position[0]] != ")":
                fail(f"cannot read when '{expression}'")
            position[0] += 1
            return value
        if token not in activity:
            fail(f"no activity for {token} in when '{expression}'")
        return activity[token][1]

    def both():
        value = primary()
        while position[0] < len(tokens) and tokens[position[0]] == "&":
            position[0] += 1
            value *= primary()
        return value

    def either():
        value = both()
        while position[0] < len(tokens) and tokens[position[0]] == "|":
            position[0] += 1
            other = both()
            value = value + other - value * other
        return value

    value = either()
    if position[0] != len(tokens):
        fail(f"cannot read when '{expression}'")
    return value


def internal_w(macro, activity):
    """Internal power of a macro's inputs: the mean of the rise and fall energies, times the duty
    of the when condition, times the pin's transitions per second."""
    total = 0.0
    for pin, groups in macro.energy.items():
        if pin in macro.outputs:
            continue
        if pin not in activity:
            fail(f"{macro.cell}: no activity for pin {pin}")
        density = activity[pin][0]
        for when, rise, fall in groups:
            total += (rise + fall) / 2 * 1e-12 * (duty(when, activity) if when else 1.0) * density
    return total


# Power run

def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    table = {}
    try:
        lines = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with lines:
        for line in lines:
            match = pattern.match(line.strip())
            if match:
                table[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not table:
        fail(f"{path}: no activity lines")
    return table


def read_instances(path):
    table = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: unexpected header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: {len(fields)} fields")
        table[fields[0]] = (fields[1], *map(float, fields[2:]))
    return table


def read_netlist(path):
    """Cell, pins and drivers of the routed netlist."""
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);", re.S | re.M)
    cells = {}
    driver = {}
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for match in instance.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        name = name.strip().lstrip("\\")
        cells[name] = (cell, pins)
        for pin in ("X", "Y", "Q", "GCLK"):
            if pin in pins:
                driver[pins[pin]] = name
    if not cells:
        fail(f"{path}: no instances")
    return cells, driver


def sinks(source, cells, loads):
    """Registers and other cells that a clock cell reaches through buffers and clock gates."""
    cell, pins = cells[source]
    reached = set()
    for name in loads.get(pins.get("GCLK", pins.get("X")), []):
        kind = cells[name][0]
        if kind.startswith("sg13g2_buf") or kind.startswith("sg13g2_slgcp"):
            reached |= sinks(name, cells, loads)
        else:
            reached.add(name)
    return reached


def pin_activity(activity, instance):
    prefix = instance + "."
    return {name[len(prefix):]: value for name, value in activity.items() if name.startswith(prefix)}


def half_activity(bank_pins, half_share):
    """A 256x48 half's pins: the bank's shared pins, bits 47:0 and 7:0, and its own share of A_MEN."""
    pins = {}
    for name, (density, high) in bank_pins.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            base, index = match.group(1), int(match.group(2))
            limit = 8 if base in ("A_ADDR", "A_BIST_ADDR") else WORD
            if index < limit:
                pins[name] = (density, high)
        else:
            pins[name] = (density, high)
    # The half's A_MEN is the bank's with address bit 8; it toggles at most as often as the bank's
    density, high = bank_pins["A_MEN"]
    pins["A_MEN"] = (density, high * half_share)
    density, high = bank_pins["A_BIST_MEN"]
    pins["A_BIST_MEN"] = (density, high * half_share)
    return pins


def estimate(arguments):
    run = arguments.run
    activity = read_activity(os.path.join(run, "activity", "activity.tcl"))
    instances = read_instances(os.path.join(run, "power", "instances.tsv"))
    cells, driver = read_netlist(os.path.join(run, "layout", "final.v"))
    try:
        run_log = open(os.path.join(run, "activity", "run.log")).read()
    except OSError as error:
        fail(f"cannot read the activity run's log: {error}")
    clock = re.search(r"SIGNOFF clock clk (\S+) (\d+)", run_log)
    if not clock:
        fail("activity/run.log gives no clk period")
    period_ns, cycles = float(clock.group(1)), int(clock.group(2))
    frequency = 1e9 / period_ns
    macros = {cell: Macro(cell) for cell in (OLD, NEW, KERNEL)}

    # Each macro at the workload, and the Liberty model against the run's figure
    rows = []
    for name in MACROS:
        instance = f"{name}.g_macro.u_macro"
        if instance not in instances:
            fail(f"instances.tsv has no {instance}")
        cell, internal, switching, leakage, total = instances[instance]
        pins = pin_activity(activity, instance)
        model = internal_w(macros[cell], pins)
        if abs(model - internal) > TOLERANCE * internal:
            fail(f"{instance}: the Liberty model gives {model * 1e3:.4f} mW against the run's {internal * 1e3:.4f} mW")
        reads, writes = pins["A_REN"][1], pins["A_WEN"][1]
        if pins["A_MEN"][1] < max(reads, writes) - 1e-3:
            fail(f"{instance}: A_MEN is high less often than A_REN or A_WEN")
        rows.append(dict(name=name, cell=cell, internal=internal, switching=switching, leakage=leakage,
                         total=total, model=model, reads=reads, writes=writes, men=pins["A_MEN"][1],
                         pins=pins))

    old, new = macros[OLD], macros[NEW]
    energies = {kind: (old.access(when), new.access(when)) for kind, when in
                (("write", "A_MEN&A_WEN&!A_REN"), ("read", "A_MEN&!A_WEN&A_REN"), ("both", "A_MEN&A_WEN&A_REN"),
                 ("read_alone", "!A_MEN&!A_WEN&A_REN"), ("write_alone", "!A_MEN&A_WEN&!A_REN"))}

    # Every macro's A_CLK power at its accesses' own energies and as the tool takes it: the
    # difference is what the tool leaves out of release 4.0's figure
    # An access is a read or a write. The kernel table's A_REN also stands high for part of some
    # cycles without A_MEN (it follows the hclk side's request), so a macro's reads are taken as
    # A_MEN's duty less A_WEN's where A_REN's is higher.
    for row in rows:
        if row["men"] > row["reads"] + row["writes"] + 2e-3:
            fail(f"{row['name']}: A_MEN {row['men']:.4f} is high beyond A_REN {row['reads']:.4f} and A_WEN {row['writes']:.4f}")
        accesses = min(row["reads"], row["men"] - row["writes"])
        model = macros[row["cell"]]
        row["clock_tool"] = sum((rise + fall) / 2 * 1e-12 * duty(when, row["pins"]) * row["pins"]["A_CLK"][0]
                                for when, rise, fall in model.energy["A_CLK"])
        row["clock_own"] = (accesses * model.access("A_MEN&!A_WEN&A_REN")
                            + row["writes"] * model.access("A_MEN&A_WEN&!A_REN")) * 1e-12 * row["pins"]["A_CLK"][0] / 2

    # Release 5.0's banks: at the run's access rates, and as the power tool would take them
    banks = []
    for row in rows[:4]:
        # Each access is a read or a write, never both, and the bank's enable is high only then
        if abs(row["men"] - row["reads"] - row["writes"]) > 2e-3:
            fail(f"{row['name']}: A_MEN {row['men']:.4f} is not A_REN {row['reads']:.4f} plus A_WEN {row['writes']:.4f}")
        access_old = (row["reads"] * energies["read"][0] + row["writes"] * energies["write"][0]) * 1e-12 * frequency
        # The other half sees the bank's A_REN or A_WEN without its A_MEN in every access
        access_new = (row["reads"] * (energies["read"][1] + energies["read_alone"][1])
                      + row["writes"] * (energies["write"][1] + energies["write_alone"][1])) * 1e-12 * frequency
        halves = [half_activity(row["pins"], share) for share in (0.5, 0.5)]
        tool_new = sum(internal_w(new, pins) for pins in halves)
        # A split other than half and half gives the same sum, since every when holds A_MEN once
        skewed = sum(internal_w(new, half_activity(row["pins"], share)) for share in (0.2, 0.8))
        if abs(skewed - tool_new) > 1e-9:
            fail(f"{row['name']}: the tool's model depends on the split between the halves")
        banks.append(dict(name=row["name"], access_old=access_old, access_new=access_new,
                          tool_old=row["internal"], tool_new=tool_new))

    # Costs and savings around the macros
    clock_density = activity["clk"][0]
    per_farad = 0.5 * VOLTAGE ** 2 * clock_density
    # Two halves' A_CLK and A_BIST_CLK against one macro's, in each of four banks
    clock_pins_w = 4 * (2 * (new.capacitance["A_CLK"] + new.capacitance["A_BIST_CLK"])
                        - (old.capacitance["A_CLK"] + old.capacitance["A_BIST_CLK"])) * 1e-12 * per_farad
    leakage_w = (8 * new.leakage_nw - 4 * old.leakage_nw) * 1e-9

    # Shared input nets now load both halves
    shared_w = 0.0
    for row in rows[:4]:
        half = half_activity(row["pins"], 0.5)
        for pin, (density, _) in row["pins"].items():
            if pin in old.outputs or pin in ("A_CLK", "A_BIST_CLK", "A_MEN", "A_BIST_MEN"):
                continue
            macros_on_net = 2 if pin in half else 0
            added = macros_on_net * new.capacitance.get(pin, 0.0) - old.capacitance[pin]
            shared_w += 0.5 * VOLTAGE ** 2 * density * added * 1e-12

    # Registers: the read-data bits 63:48 go, with the clock gates and buffers that clock only them;
    # half_q comes in, costed as read_q, its neighbour on the same clock
    removed_registers = 0.0
    removed_clock = 0.0
    half_registers = 0.0
    removed_gates = []
    loads = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in ("X", "Y", "Q", "GCLK"):
                loads.setdefault(net, []).append(name)
    for bank in BANKS:
        high = {f"{bank}.rdata_q[{index}]$_DFFE_PP_" for index in range(WORD, 64)}
        for name in high:
            if name not in instances:
                fail(f"instances.tsv has no {name}")
            removed_registers += instances[name][4]
        read_q = f"{bank}.read_q$_DFF_P_"
        if read_q not in instances:
            fail(f"instances.tsv has no {read_q}")
        half_registers += instances[read_q][4]
        # Clock cells that clock nothing but those bits
        for index in range(WORD, 64):
            net = cells[f"{bank}.rdata_q[{index}]$_DFFE_PP_"][1]["CLK"]
            while net in driver:
                source = driver[net]
                cell, pins = cells[source]
                if not (cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_buf")):
                    fail(f"the clock of {bank}.rdata_q[{index}] comes through {source} ({cell})")
                if not sinks(source, cells, loads) <= high or source in removed_gates:
                    break
                removed_clock += instances[source][4]
                removed_gates.append(source)
                net = pins.get("A")

    # Read multiplexers: a sg13g2_mux2_1 on each bit, its output toggling as the macro's data did
    mux_energy = mux2_energy()
    mux_w = 0.0
    for row in rows[:4]:
        for index in range(WORD):
            density = row["pins"][f"A_DOUT[{index}]"][0]
            mux_w += density * mux_energy
    selects_w = 0.0
    for row in rows[:4]:
        # two AND gates and an inverter on A_MEN and address bit 8, and the half_q multiplexer
        selects_w += (2 * row["pins"]["A_MEN"][0] + 2 * row["pins"]["A_ADDR[8]"][0]) * mux_energy

    return dict(rows=rows, banks=banks, energies=energies, frequency=frequency, period=period_ns,
                cycles=cycles, clock_pins=clock_pins_w, leakage=leakage_w, shared=shared_w,
                removed_registers=removed_registers, removed_clock=removed_clock, removed_gates=removed_gates,
                half_registers=half_registers, mux=mux_w, selects=selects_w, mux_energy=mux_energy,
                old=old, new=new, run=run)


def mux2_energy():
    """sg13g2_mux2_1's internal energy for one output transition, and the switching energy of a
    10 fF output net, at the typical corner (mean of its tables' entries at 0.1 ns and 10 fF)."""
    text = open(KIT_CELLS).read()
    start = text.find("cell (sg13g2_mux2_1)")
    if start < 0:
        fail(f"{KIT_CELLS}: no sg13g2_mux2_1")
    body = text[start:text.find("cell (", start + 10)]
    tables = re.findall(r"internal_power \(\) \{.*?related_pin : \"(\w+)\";.*?rise_power \(\"?(\w+)\"?\) \{\s*"
                        r"index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);\s*values \((.*?)\);.*?"
                        r"fall_power \(\"?\w+\"?\) \{\s*index_1 \(\"[^\"]+\"\);\s*index_2 \(\"[^\"]+\"\);\s*"
                        r"values \((.*?)\);", body, re.S)
    if not tables:
        fail(f"{KIT_CELLS}: no internal power tables on sg13g2_mux2_1")
    energies = []
    for related, _, slews, loads, rise, fall in tables:
        slews = [float(value) for value in slews.split(",")]
        loads = [float(value) for value in loads.split(",")]
        row = min(range(len(slews)), key=lambda i: abs(slews[i] - 0.1))
        column = min(range(len(loads)), key=lambda i: abs(loads[i] - 0.01))
        for values in (rise, fall):
            grid = [[float(value) for value in line.split(",")] for line in re.findall(r"\"([^\"]+)\"", values)]
            energies.append(grid[row][column])
    internal = sum(energies) / len(energies) * 1e-12
    return internal + 0.5 * VOLTAGE ** 2 * 0.010e-12


# Record

def mw(value):
    return f"{value * 1e3:.3f}"


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}" for value in row[1:])
    return lines + [""]


def record(figures, path, command):
    rows, banks = figures["rows"], figures["banks"]
    write, read, both = (figures["energies"][kind] for kind in ("write", "read", "both"))
    frequency = figures["frequency"]
    old, new = figures["old"], figures["new"]
    access_saving = sum(bank["access_old"] - bank["access_new"] for bank in banks)
    tool_saving = sum(bank["tool_old"] - bank["tool_new"] for bank in banks)
    costs = [
        ("Eight more clock pins (A_CLK, A_BIST_CLK) on the clock net", figures["clock_pins"]),
        ("Leakage of eight 256x48 against four 512x64", figures["leakage"]),
        ("Address, enable and data nets loading two macros", figures["shared"]),
        ("Half selects and the half_q multiplexers", figures["selects"]),
        ("Read multiplexers (48 mux2 a bank)", figures["mux"]),
        ("Four half_q registers", figures["half_registers"]),
        ("64 read-data registers fewer (bits 63:48)", -figures["removed_registers"]),
        (f"{len(figures['removed_gates'])} clock gates and buffers that clocked only those bits",
         -figures["removed_clock"]),
    ]
    net_cost = sum(value for _, value in costs)
    needed = RELEASE40_MW - GOAL_MW
    goal_drop = PREVIOUS_GOAL_MW - GOAL_MW
    access_net = access_saving - net_cost
    tool_net = tool_saving - net_cost
    deviation = max(abs(row["model"] - row["internal"]) / row["internal"] for row in rows)
    first = rows[0]
    tool_energy = first["internal"] / frequency * 1e12
    access_energy = banks[0]["access_old"] / frequency * 1e12

    lines = []
    add = lines.extend
    add(["Run r37: row-memory power of release 5.0, estimated from release 4.0",
         "=" * 70, "",
         f"Generated by ``{command}``, from release 4.0's sign-off power run and the kit's typical",
         "Liberty.", "",
         "Release 5.0 stores each row-memory bank in two 256x48 macros instead of one 512x64 and must",
         f"draw at most {GOAL_MW} mW at the workload. Release 4.0 draws {RELEASE40_MW} mW (r35) against a goal",
         f"of {PREVIOUS_GOAL_MW} mW, so the new goal is {goal_drop:.1f} mW lower and release 5.0 has to draw",
         f"{needed:.3f} mW less than release 4.0. We estimated the row memories' share of that from release",
         "4.0's own power run, since release 5.0 has no layout yet. Nothing here is measured on release 5.0.",
         "",
         "Macros at the workload",
         "----------------------", "",
         "The power run (``build/compact135/signoff_power``, power check passed, 69.445 mW, the figure of",
         f"r35) simulates the workload test with seed 1 for {figures['cycles']:,} cycles of ``clk`` at "
         f"{figures['period']:.3f} ns",
         "and costs every instance at the typical corner (``power/instances.tsv``). The access rates below",
         "are the duties of A_REN and A_WEN in the run's activity (``activity/activity.tcl``), that is the",
         "share of cycles in which each is high. On every row macro the duty of A_MEN is the sum of the",
         "two, so an access is either a read or a write.", ""])
    add(table(["Macro", "Reads a cycle", "Writes a cycle", "Internal (mW)", "Switching (mW)", "Leakage (uW)",
               "Total (mW)"],
              [[f"``{row['name']}`` ({row['cell'].split('_')[3]})", f"{row['reads']:.4f}", f"{row['writes']:.4f}",
                mw(row["internal"]), mw(row["switching"]), f"{row['leakage'] * 1e6:.3f}", mw(row["total"])]
               for row in rows]))
    add([f"The seven macros draw {mw(sum(row['total'] for row in rows))} mW of the 69.445 mW, and the four row "
         f"macros {mw(sum(row['total'] for row in rows[:4]))} mW.", "",
         "How the power tool costs a macro",
         "--------------------------------", "",
         "The macro's access energy is given on its A_CLK pin, one figure for each combination of A_MEN,",
         "A_WEN and A_REN. The power tool takes the mean of the rise and fall energies, weights each",
         "combination by its probability and multiplies by the clock's transitions per second. It takes",
         "that probability as the product of the three pins' duties, as if they were independent. We",
         "repeated the sum from the Liberty and the run's activity, and it gives every macro's internal",
         f"power within {deviation:.3%} of the run's figure. The same sum therefore tells how sign-off will",
         "cost the new macros.", "",
         "The pins are not independent. A_REN and A_WEN are never high together, yet the tool gives the",
         f"combination with all three high ({both[0]:.2f} pJ) a share of the cycles, and it gives reads and",
         f"writes less than their share. For ``{first['name']}`` it counts {tool_energy:.1f} pJ a cycle, where",
         f"{first['reads']:.4f} reads at {read[0]:.2f} pJ and {first['writes']:.4f} writes at {write[0]:.2f} pJ "
         f"take {access_energy:.1f} pJ,",
         f"so the tool's figure for the row macros is {1 - tool_energy / access_energy:.0%} under what the "
         "accesses take. Sign-off",
         "judges the goal by the tool's figure, so both are given below.", "",
         "Macro figures",
         "-------------", "",
         "From the typical Liberty (``typ_1p20V_25C``) of each macro:", ""])
    add(table(["Figure", "512x64", "256x48"],
              [["Write, A_CLK energy (pJ)", f"{write[0]:.2f}", f"{write[1]:.2f}"],
               ["Read, A_CLK energy (pJ)", f"{read[0]:.2f}", f"{read[1]:.2f}"],
               ["A_MEN, A_WEN and A_REN high, A_CLK energy (pJ)", f"{both[0]:.2f}", f"{both[1]:.2f}"],
               ["A_REN high without A_MEN (pJ)", f"{old.access('!A_MEN&!A_WEN&A_REN'):.4f}",
                f"{new.access('!A_MEN&!A_WEN&A_REN'):.4f}"],
               ["A_WEN high without A_MEN (pJ)", f"{old.access('!A_MEN&A_WEN&!A_REN'):.4f}",
                f"{new.access('!A_MEN&A_WEN&!A_REN'):.4f}"],
               ["Leakage (nW)", f"{old.leakage_nw:.1f}", f"{new.leakage_nw:.1f}"],
               ["A_CLK and A_BIST_CLK capacitance, each (fF)", f"{old.capacitance['A_CLK'] * 1e3:.2f}",
                f"{new.capacitance['A_CLK'] * 1e3:.2f}"]]))
    add(["A_BIST_CLK has energy only in BIST cycles, and the workload runs none, so the added clock pins",
         "cost the switching of their capacitance alone. The bank enables only the addressed macro and",
         "gives both the same A_WEN and A_REN, so the other macro sees A_WEN or A_REN without A_MEN.", "",
         "Row banks in release 5.0",
         "------------------------", "",
         "At the accesses' own energies, a read saves the difference of the read energies and a write that",
         "of the write energies, less what the other half takes for A_REN or A_WEN without its A_MEN. For",
         "the tool's figure, each half gets the bank's A_WEN, A_REN, address bits 7:0",
         "and data bits 47:0 with their activity, and its share of A_MEN. Each combination holds A_MEN",
         "once, plain or inverted, so the bank's sum does not depend on how the accesses split between",
         "the halves (the generator checks an even split against 20 and 80%).", ""])
    add(table(["Bank", "Own energies, 512x64 (mW)", "Own energies, two 256x48 (mW)", "Tool, 512x64 (mW, run)",
               "Tool, two 256x48 (mW)"],
              [[f"``{bank['name']}``", mw(bank["access_old"]), mw(bank["access_new"]), mw(bank["tool_old"]),
                mw(bank["tool_new"])] for bank in banks] +
              [["Saving, four banks", mw(access_saving), "", mw(tool_saving), ""]]))
    add(["Costs and savings around the macros",
         "-----------------------------------", "",
         "Added capacitance on clock and input nets is costed as 0.5 C V\\ :sup:`2` a transition at 1.2 V",
         "and the run's activity. A multiplexer or select gate is costed at "
         f"{figures['mux_energy'] * 1e15:.1f} fJ an output transition",
         "(sg13g2_mux2_1's internal energy at 0.1 ns and 10 fF, with 10 fF of net), at the toggle rate of",
         "the macro's A_DOUT bit for the read multiplexers and of A_MEN and address bit 8 for the selects.",
         "The removed registers and clock cells and the half_q registers take the run's own figures, the",
         "last as the read_q register beside them, which is clocked the same way.", ""])
    add(table(["Item", "Power (mW)"],
              [[label, f"{value * 1e3:+.4f}"] for label, value in costs] + [["Net (a saving where negative)", f"{net_cost * 1e3:+.4f}"]]))
    add(["Outcome",
         "-------", ""])
    clock_extra = sum(row["clock_own"] - row["clock_tool"] for row in rows)
    release40_own = RELEASE40_MW + clock_extra * 1e3
    release50_own = release40_own - access_net * 1e3
    release50_tool = RELEASE40_MW - tool_net * 1e3
    add(["Each column keeps to one costing. The tool's column starts from release 4.0's sign-off figure.",
         "The column at the accesses' own energies starts from that figure with every macro's A_CLK power",
         "costed at the accesses' own energies instead of the tool's: the seven macros' A_CLK power is",
         f"{mw(sum(row['clock_tool'] for row in rows))} mW as the tool takes it and "
         f"{mw(sum(row['clock_own'] for row in rows))} mW at the accesses' energies, "
         f"{mw(clock_extra)} mW more, of which",
         f"the four row macros take {mw(sum(row['clock_own'] - row['clock_tool'] for row in rows[:4]))} mW "
         f"and the two accumulator banks {mw(sum(row['clock_own'] - row['clock_tool'] for row in rows[4:6]))} mW. "
         "The other",
         "pins' energies and the rest of the block are costed alike in both columns. On the kernel table",
         "A_REN also stands high for part of some cycles without A_MEN, so its reads are taken as A_MEN's",
         "duty less A_WEN's.", ""])
    add(table(["Figure", "Accesses' own energies (mW)", "Power tool (mW)"],
              [["Saving of the row macros", mw(access_saving), mw(tool_saving)],
               ["Saving less the net cost", mw(access_net), mw(tool_net)],
               ["Release 4.0 at the workload", f"{release40_own:.3f}", f"{RELEASE40_MW:.3f}"],
               ["Release 5.0 at the workload", f"{release50_own:.3f}", f"{release50_tool:.3f}"],
               [f"Margin to the goal of {GOAL_MW} mW", f"{GOAL_MW - release50_own:+.3f}",
                f"{GOAL_MW - release50_tool:+.3f}"],
               [f"Margin to the goal's drop of {goal_drop:.1f} mW", f"{access_net * 1e3 - goal_drop:+.3f}",
                f"{tool_net * 1e3 - goal_drop:+.3f}"]]))
    holds = tool_net * 1e3 >= goal_drop
    add([f"As sign-off costs the macros, the new banks save {mw(tool_net)} mW net, which brings release",
         f"5.0 to about {release50_tool:.2f} mW, {GOAL_MW - release50_tool:.2f} mW under the goal. That is "
         f"{abs(tool_net * 1e3 - goal_drop):.2f} mW {'more' if holds else 'less'} than",
         f"the goal's drop of {goal_drop:.1f} mW, so release 5.0 keeps about the margin that release 4.0 had",
         f"({PREVIOUS_GOAL_MW - RELEASE40_MW:.2f} mW) and no more. Release 4.0's twin drew "
         f"{TWIN_MW - RELEASE40_MW:.3f} mW more than the release layout",
         "(r35), which is the size of the spread to expect from the new floorplan alone.", "",
         f"At the accesses' own energies the saving is larger, {mw(access_net)} mW, but release 4.0 itself",
         f"draws about {release40_own:.1f} mW there, {release40_own - PREVIOUS_GOAL_MW:.1f} mW over its own goal, "
         f"and release 5.0 about {release50_own:.1f} mW,",
         f"{release50_own - GOAL_MW:.1f} mW over the goal of {GOAL_MW} mW. The goal is met only as the tool "
         "costs the macros.", ""])
    add(["What was read and what was not",
         "------------------------------", "",
         "Read from the power run: ``report.json``, ``power/instances.tsv``, ``power/power.tcl``,",
         "``activity/activity.tcl``, ``activity/run.log`` and ``layout/final.v`` (the clock gates and",
         "buffers of the read-data registers). Read from the kit: the typical Liberty of the 512x64,",
         "256x48 and 64x64 macros and sg13g2_mux2_1's power tables. The run's macro Liberty",
         "(``power/macro0.lib``) differs from the kit's only in a max_capacitance figure and one timing type.",
         "",
         "Not estimated: the clock tree and wires of a floorplan with eleven macros, buffers that the",
         "shared nets may need to reach two macros, the clock gates that keep fewer registers, and any",
         "change in the other units. The switching power of the macros' data outputs, "
         f"{sum(row['switching'] for row in rows[:4]) * 1e3:.3f} mW for the",
         "four row macros in the run, is taken as unchanged. No simulation of release 5.0 was run, so",
         "its activity is release 4.0's, split as described above."])
    open(path, "w").write("\n".join(lines) + "\n")
    return access_net, tool_net, release50_own


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", default="build/compact135/signoff_power")
    parser.add_argument("--out", default="runs/r37_row48_estimate.rst")
    arguments = parser.parse_args()
    try:
        figures = estimate(arguments)
        command = " ".join(["python3", "row48/estimate.py"] + sys.argv[1:])
        access_net, tool_net, release50_own = record(figures, arguments.out, command)
    except Failure as error:
        print(f"estimate: {error}", file=sys.stderr)
        sys.exit(1)
    print(f"estimate: net saving {access_net * 1e3:.3f} mW at the accesses' own energies, {tool_net * 1e3:.3f} mW "
          f"as the power tool costs it; release 5.0 about {release50_own:.3f} mW at the accesses' own energies; "
          f"written to {arguments.out}")


if __name__ == "__main__":
    main()
