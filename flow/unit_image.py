"""Picture of the placed block with its standard cells coloured by unit."""

import argparse
import re
import sys
from collections import Counter

import klayout.db as db
import klayout.lay as lay

# Units by instance name, first match wins
# The token pipeline of the datapath (u_datapath.ctl_*) is drawn with the sequencer that feeds it,
# and each SRAM wrapper's read registers with the unit that reads them.
UNITS = [
    ("interpolator lane 0", "#d62728", r"u_datapath\.u_x_interp\.g_lane\[0\]\."),
    ("interpolator lane 1", "#ff7f0e", r"u_datapath\.u_x_interp\.g_lane\[1\]\."),
    ("interpolator lane 2", "#f2c80f", r"u_datapath\.u_x_interp\.g_lane\[2\]\."),
    ("interpolator lane 3", "#8c564b", r"u_datapath\.u_x_interp\.g_lane\[3\]\."),
    ("row fetch and blend", "#1f77b4", r"u_datapath\.u_(row_fetch|y_blend)\.|u_row_mem_"),
    ("accumulate", "#2ca02c", r"u_datapath\.u_(pixel_round|line_accum)\.|u_acc_mem_"),
    ("sequencer", "#9467bd", r"u_sequencer\.|u_datapath\."),
    ("frame writer", "#17becf", r"u_frame_writer\."),
    ("kernel table", "#e377c2", r"u_kernel_table\.|u_kernel_mem\."),
    ("register file (AHB)", "#1a237e", r"u_ahb_regs\."),
    ("BIST", "#111111", r"u_bist_port\."),
]
OTHER = ("buffers, clock and ties", "#bdbdbd")
SRAM_EDGE = "#303030"

REGISTER = re.compile(r"sg13g2_s?df")
# Buffers that repair or the tree builder put in, clock gates and tie cells are drawn grey.
# They still pass units along the nets, so logic behind a repair buffer finds its unit.
GREY_MASTER = re.compile(r"sg13g2_(buf|dlygate|slgcp|lgcp|tie|antenna)")
FILL = re.compile(r"sg13g2_(fill|decap)")
GREY_NAME = re.compile(
    r"(rebuffer|load_slew|fanout|hold|input|output|max_cap|max_length|split|clkbuf|clkload|wire)\d")
NOT_DATA = {"CLK", "SCD", "SCE", "RESET_B", "SET_B"}


def read_lefs(paths):
    """Size, class and pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = masters.setdefault(words[1], {"size": None, "class": "", "pins": {}})
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = words[1]
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] in masters:
                        master = None
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Die, components and signal nets of a DEF."""
    die = None
    units = None
    components = {}
    nets = []
    section = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                die = [value / units for value in numbers[:4]]
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if placed:
                    x, y = int(placed.group(2)) / units, int(placed.group(3)) / units
                    components[unescape(words[1])] = (words[2], x, y, placed.group(4))
            elif section == "NETS" and words[0] == "-":
                statement = line
                while not statement.rstrip().endswith(";"):
                    statement += next(text)
                nets.append([(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement)])
    if die is None or not components:
        sys.exit(f"ERROR: no die area or no placed component in {path}")
    return die, components, nets


def unit_of(name):
    for index, (_, _, pattern) in enumerate(UNITS):
        if re.match(pattern, name):
            return index
    return None


def assign_units(components, nets, masters):
    """Registers by name, other cells by the registers their outputs reach, then by their inputs."""
    drivers = {}
    sinks = {}
    for net in nets:
        driver = None
        loads = []
        for inst, pin in net:
            if inst == "PIN" or inst not in components:
                continue
            direction = masters[components[inst][0]]["pins"].get(pin, "INPUT")
            if direction == "OUTPUT":
                driver = inst
            else:
                loads.append((inst, pin))
        if driver is None:
            continue
        for inst, pin in loads:
            sinks.setdefault(driver, []).append((inst, pin))
            drivers.setdefault(inst, []).append(driver)

    unit = {}
    for name, (master, *_) in components.items():
        if REGISTER.match(master) or masters[master]["class"] == "BLOCK":
            unit[name] = unit_of(name)
    fixed = set(unit)

    # Backward from the register data pins, then forward from what is known
    def spread(neighbours):
        changed = True
        while changed:
            changed = False
            for name in components:
                if name in unit:
                    continue
                votes = Counter(unit[other] for other in neighbours(name) if unit.get(other) is not None)
                if votes:
                    unit[name] = min(votes, key=lambda index: (-votes[index], index))
                    changed = True

    def data_loads(name):
        return [inst for inst, pin in sinks.get(name, [])
                if not (inst in fixed and (pin in NOT_DATA or masters[components[inst][0]]["class"] == "BLOCK"))]

    spread(data_loads)
    spread(lambda name: drivers.get(name, []))
    return unit


def lettering(text, height, dbu, centre=None, corner=None):
    """Text as polygons, so that it scales with the picture: centred on a point or from a lower left corner."""
    generator = db.TextGenerator.default_generator()
    region = generator.text(text, dbu, height / generator.dheight())
    box = region.bbox()
    if centre is not None:
        shift = db.Vector(round(centre.x / dbu) - box.center().x, round(centre.y / dbu) - box.center().y)
    else:
        shift = db.Vector(round(corner[0] / dbu) - box.left, round(corner[1] / dbu) - box.bottom)
    return region.moved(shift)


def colour(hex_text):
    return int(hex_text.lstrip("#"), 16)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    die, components, nets = read_def(args.def_file)
    missing = sorted({master for master, *_ in components.values()
                      if masters.get(master, {}).get("size") is None})
    if missing:
        sys.exit(f"ERROR: no LEF size for {len(missing)} masters, such as {missing[:5]}")
    unit = assign_units(components, nets, masters)

    # One layer a unit, one for grey cells, SRAM outlines, die and legend text
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    layers = [layout.layer(index + 1, 0) for index in range(len(UNITS))]
    grey = layout.layer(100, 0)
    sram_layer = layout.layer(101, 0)
    die_layer = layout.layer(102, 0)
    text_layer = layout.layer(103, 0)

    die_width, die_height = die[2] - die[0], die[3] - die[1]
    swatch = die_height * 0.05
    label_height = swatch * 0.8
    counts = Counter()
    for name, (master, x, y, orient) in components.items():
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if masters[master]["class"] == "BLOCK":
            top.shapes(sram_layer).insert(box)
            label = re.sub(r"\.g_macro\.u_macro$", "", name).removeprefix("u_")
            top.shapes(text_layer).insert(lettering(label, label_height, layout.dbu, centre=box.center()))
            continue
        if FILL.match(master):
            continue
        index = unit.get(name)
        if index is None or GREY_MASTER.match(master) or GREY_NAME.match(name):
            top.shapes(grey).insert(box)
            counts[OTHER[0]] += 1
        else:
            top.shapes(layers[index]).insert(box)
            counts[UNITS[index][0]] += 1
    top.shapes(die_layer).insert(db.DBox(*die))

    # Legend below the die, in rows of four
    entries = [(label, fill) for label, fill, _ in UNITS] + [OTHER]
    pitch_x, pitch_y = die_width / 4, swatch * 1.8
    legend_layers = layers + [grey]
    for index, (label, _) in enumerate(entries):
        row, column = divmod(index, 4)
        left = die[0] + column * pitch_x
        bottom = die[1] - (row + 1.6) * pitch_y
        top.shapes(legend_layers[index]).insert(db.DBox(left, bottom, left + swatch * 2, bottom + swatch))
        corner = (left + swatch * 2.6, bottom)
        top.shapes(text_layer).insert(lettering(label, label_height, layout.dbu, corner=corner))
    rows = -(-len(entries) // 4)
    legend_bottom = die[1] - (rows + 0.6) * pitch_y - swatch

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    styles = [(layer, fill, fill, 0) for layer, (_, fill, _) in zip(layers, UNITS)]
    styles += [(grey, OTHER[1], OTHER[1], 0), (sram_layer, SRAM_EDGE, SRAM_EDGE, 1),
               (die_layer, "#000000", "#000000", 1), (text_layer, "#000000", "#000000", 0)]
    for layer, fill, frame, pattern in styles:
        properties = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = colour(fill)
        properties.frame_color = colour(frame)
        properties.dither_pattern = pattern
        properties.width = 2 if layer in (sram_layer, die_layer) else 0
        view.insert_layer(view.end_layers(), properties)

    view.max_hier()
    margin = die_width * 0.01
    target = db.DBox(die[0] - margin, legend_bottom, die[2] + margin, die[3] + margin)
    height = round(args.width * target.height() / target.width())
    view.save_image_with_options(args.output, args.width, height, 0, 2, 0, target, False)

    for label, count in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"{count:6d} {label}")
    print(f"wrote {args.output} ({args.width} x {height})")


if __name__ == "__main__":
    main()
