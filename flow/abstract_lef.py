"""Finish the block's abstract LEF: antenna figures from the layout, and obstructions open at the pins.

Usage: abstract_lef.py --lef RAW.lef --def FINAL.def --tech-lef TECH.lef --cell-lef LEF... --out VIEW.lef
"""

import argparse
import re
import sys

import klayout.db as db

OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def layer_spacing(path):
    """Least spacing of each routing layer, from SPACING or the first row of its SPACINGTABLE."""
    spacing = {}
    layer = None
    table = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
            table = False
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
        elif layer and words[0] == "SPACING" and len(words) >= 2:
            spacing.setdefault(layer, float(words[1]))
        elif layer and words[0] == "SPACINGTABLE":
            table = True
        elif layer and table and words[0] == "WIDTH":
            spacing.setdefault(layer, max(float(word) for word in words[2:] if word != ";"))
            table = False
    return spacing


def cell_antennas(paths):
    """{(master, pin): (gate area, diffusion area)} from the cells' LEF; the largest entry of any layer."""
    antennas = {}
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "PIN" and master:
                pin = words[1]
                antennas[(master, pin)] = [0.0, 0.0]
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif pin and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                index = 0 if words[0] == "ANTENNAGATEAREA" else 1
                antennas[(master, pin)][index] = max(antennas[(master, pin)][index], float(words[1]))
    return antennas


def read_def(path):
    """Die, components, pins and the connections of the pins' nets."""
    components = {}
    pins = {}
    nets = {}
    die = None
    wanted = set()
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            die = db.Box(*numbers[:4])
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
            section = words[0]
            wanted = {pin["net"] for pin in pins.values()}
            continue
        if words[0] == "END" and len(words) == 2 and words[1] == section:
            section = None
            continue
        if section is None:
            continue
        statement.extend(words)
        if statement[-1] != ";":
            if section == "NETS" and statement[0] == "-" and "+" in statement:
                statement = statement[:statement.index("+")] + [";"]
            else:
                continue
        if section == "COMPONENTS" and statement[0] == "-":
            components[statement[1]] = statement[2]
        elif section == "PINS" and statement[0] == "-":
            pins[statement[1]] = parse_pin(statement)
        elif section == "NETS" and statement[0] == "-" and statement[1] in wanted:
            body = " ".join(statement[2:])
            nets[statement[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
        statement = []
    if die is None:
        fail(f"{path} has no DIEAREA")
    return die, components, pins, nets


def parse_pin(words):
    pin = {"net": None, "direction": None, "use": "SIGNAL", "shapes": []}
    shapes = []
    index = 0
    while index < len(words):
        word = words[index]
        if word == "NET":
            pin["net"] = words[index + 1]
        elif word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "LAYER":
            numbers = [int(words[index + offset]) for offset in (3, 4, 7, 8)]
            shapes.append((words[index + 1], numbers))
            index += 9
            continue
        elif word in ("PLACED", "FIXED"):
            x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            turn = ORIENTATIONS[orient]
            for layer, (x1, y1, x2, y2) in shapes:
                ax, ay = turn(x1, y1)
                bx, by = turn(x2, y2)
                pin["shapes"].append((layer, db.Box(min(ax, bx) + x, min(ay, by) + y,
                                                    max(ax, bx) + x, max(ay, by) + y)))
            shapes = []
        index += 1
    return pin


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    spacing = layer_spacing(args.tech_lef)
    antennas = cell_antennas(args.cell_lef)
    die, components, pins, nets = read_def(args.def_file)
    dbu = 1000

    # Antenna figures of each signal pin
    # Gate area is what the pin's net drives inside the block; diffusion area is that of the
    # port diode and of any driver on the net, both summed over the cells' own LEF figures.
    figures = {}
    for name, pin in pins.items():
        if pin["use"] != "SIGNAL":
            continue
        if pin["net"] not in nets:
            fail(f"pin {name}: net {pin['net']} not found in {args.def_file}")
        gate = diffusion = 0.0
        for instance, terminal in nets[pin["net"]]:
            if instance == "PIN":
                continue
            if instance not in components:
                fail(f"pin {name}: instance {instance} not found in {args.def_file}")
            master = components[instance]
            if (master, terminal) not in antennas:
                fail(f"pin {name}: no LEF pin {master}/{terminal}")
            gate += antennas[(master, terminal)][0]
            diffusion += antennas[(master, terminal)][1]
        figures[name] = (gate, diffusion)
        if pin["direction"] == "OUTPUT" and diffusion == 0.0:
            fail(f"output {name} has no driver inside the block")

    # Obstructions, open around each pin by the layer's spacing
    openings = {layer: db.Region() for layer in OBSTRUCTED}
    for name, pin in pins.items():
        for layer, box in pin["shapes"]:
            if layer not in openings:
                fail(f"pin {name} on {layer}, which the block does not obstruct")
            margin = round(spacing[layer] * dbu)
            openings[layer].insert(box.enlarged(margin, margin) & die)
    obstruction = []
    for layer in OBSTRUCTED:
        region = (db.Region(die) - openings[layer]).merged()
        boxes = sorted((box.left, box.bottom, box.right, box.top)
                       for polygon in region.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each()
                       for box in [polygon.bbox()])
        obstruction.append(f"    LAYER {layer} ;")
        obstruction.extend("     RECT  %s %s %s %s ;" % tuple(f"{value / dbu:g}" for value in box) for box in boxes)

    # Rewrite
    lines = open(args.lef).read().splitlines()
    if any(re.search(r"\bTopMetal2\b", line) for line in lines):
        fail(f"{args.lef} has shapes on TopMetal2")
    output = []
    changed = []
    index = 0
    while index < len(lines):
        line = lines[index]
        words = line.split()
        if words[:1] == ["PIN"] and words[1] in figures:
            name = words[1]
            header, partial, ratios, written = [line], [], [], {}
            index += 1
            while lines[index].split()[:1] != ["PORT"]:
                item = lines[index].split()
                if item[0].startswith("ANTENNAPARTIAL"):
                    partial.append(lines[index])
                elif item[0].startswith("ANTENNAMAX"):
                    ratios.append(lines[index])
                elif item[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                    written[item[0]] = float(item[1])
                elif item[0] != "ANTENNAMODEL":
                    header.append(lines[index])
                index += 1
            gate, diffusion = figures[name]
            for key, value in (("ANTENNAGATEAREA", gate), ("ANTENNADIFFAREA", diffusion)):
                if abs(written.get(key, 0.0) - value) > 5e-5:
                    changed.append(f"{name} {key} {written.get(key, 0.0):.4f} -> {value:.4f}")
            output.extend(header + partial)
            if diffusion:
                output.append(f"    ANTENNADIFFAREA {diffusion:.4f} ;")
            if gate:
                output.append("    ANTENNAMODEL OXIDE1 ;")
                output.append(f"    ANTENNAGATEAREA {gate:.4f} ;")
                output.extend(ratios)
            continue
        if words == ["OBS"]:
            output.append(line)
            while lines[index].split() != ["END"]:
                index += 1
            output.extend(obstruction)
            output.append(lines[index])
            index += 1
            continue
        output.append(line)
        index += 1
    if not any(line.split() == ["OBS"] for line in lines):
        fail(f"{args.lef} has no OBS section to replace")
    with open(args.out, "w") as out:
        out.write("\n".join(output) + "\n")

    gates = [gate for gate, _ in figures.values() if gate]
    diffusions = [diffusion for _, diffusion in figures.values() if diffusion]
    print(f"{len(figures)} signal pins, gate area {min(gates):.4f} to {max(gates):.4f} um2 on {len(gates)},"
          f" diffusion area {min(diffusions):.4f} to {max(diffusions):.4f} um2 on {len(diffusions)}")
    unread = sorted(name for name, pin in pins.items() if pin["direction"] == "INPUT" and name in figures
                    and not figures[name][0])
    print(f"inputs that drive no gate: {' '.join(unread) or 'none'}")
    print(f"{len(changed)} antenna figures differ from the abstract's own")
    for entry in changed[:20]:
        print(f"  {entry}")
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
