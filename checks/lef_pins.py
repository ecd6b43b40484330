"""The block's LEF against its DEF: pins, supply stripes, obstructions and antenna figures.

Usage: lef_pins.py LEF DEF
"""

import re
import sys

import klayout.db as db

OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SUPPLY_LAYER = "TopMetal1"
# Openings in the obstruction may reach this far beyond a pin, in nm
OPENING_REACH = 2000
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def nm(text):
    return round(float(text) * 1000)


def read_lef(path):
    pins = {}
    obstruction = {}
    size = None
    pin = None
    layer = None
    in_obs = False
    lines = open(path).read().splitlines()
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (nm(words[1]), nm(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": [], "antenna": {}}
            pins[words[1]] = pin
        elif words[0] == "OBS":
            in_obs = True
            pin = None
        elif words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif words[0] == "END" and len(words) == 2 and pin is not None and words[1] in pins:
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = db.Box(*[nm(word) for word in words[1:5]])
            if in_obs:
                obstruction.setdefault(layer, db.Region()).insert(box)
            elif pin is not None:
                pin["shapes"].append((layer, box))
            else:
                sys.exit(f"FAIL: {path} line {number}: RECT outside a pin or OBS")
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
            pin["antenna"][words[0]] = pin["antenna"].get(words[0], 0.0) + float(words[1])
    if size is None:
        sys.exit(f"FAIL: {path} has no SIZE")
    return size, pins, obstruction, lines


def read_def(path):
    pins = {}
    die = None
    statement = []
    section = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            die = db.Box(*numbers[:4])
        elif words[0] == "PINS":
            section = True
        elif words[:2] == ["END", "PINS"]:
            break
        elif section:
            statement.extend(words)
            if statement[-1] == ";":
                pins[statement[1]] = def_pin(statement)
                statement = []
    if die is None or not pins:
        sys.exit(f"FAIL: {path} has no DIEAREA or no PINS")
    return die, pins


def def_pin(words):
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    shapes = []
    index = 0
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "LAYER":
            shapes.append((words[index + 1], [int(words[index + offset]) for offset in (3, 4, 7, 8)]))
            index += 9
            continue
        elif word in ("PLACED", "FIXED"):
            x, y = int(words[index + 2]), int(words[index + 3])
            turn = ORIENTATIONS[words[index + 5]]
            for layer, (x1, y1, x2, y2) in shapes:
                ax, ay = turn(x1, y1)
                bx, by = turn(x2, y2)
                pin["shapes"].append((layer, db.Box(min(ax, bx) + x, min(ay, by) + y,
                                                    max(ax, bx) + x, max(ay, by) + y)))
            shapes = []
        index += 1
    return pin


def edge(box, die):
    sides = []
    if box.top == die.top:
        sides.append("north")
    if box.bottom == die.bottom:
        sides.append("south")
    if box.left == die.left:
        sides.append("west")
    if box.right == die.right:
        sides.append("east")
    return "+".join(sides) or "inside"


def describe(layer, box):
    return f"{layer} ({box.left / 1000:g} {box.bottom / 1000:g}) ({box.right / 1000:g} {box.top / 1000:g})"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    size, lef_pins, obstruction, lines = read_lef(sys.argv[1])
    die, def_pins = read_def(sys.argv[2])
    failures = []

    if size != (die.width(), die.height()) or (die.left, die.bottom) != (0, 0):
        failures.append(f"LEF size {size[0] / 1000:g} x {size[1] / 1000:g} is not the DEF die {die}")
    for name in sorted(set(def_pins) - set(lef_pins)):
        failures.append(f"pin {name} of the DEF is missing from the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        failures.append(f"pin {name} of the LEF is not in the DEF")

    # Pins
    signal = supply = 0
    edges = {}
    for name in sorted(set(def_pins) & set(lef_pins)):
        lef, layout = lef_pins[name], def_pins[name]
        for key in ("direction", "use"):
            if lef[key] != layout[key]:
                failures.append(f"pin {name}: {key} {lef[key]} in the LEF, {layout[key]} in the DEF")
        if layout["use"] in ("POWER", "GROUND"):
            supply += 1
            if any(layer != SUPPLY_LAYER for layer, _ in lef["shapes"]):
                failures.append(f"supply pin {name} has shapes off {SUPPLY_LAYER}")
            lef_set = sorted((layer, tuple(box.to_s().split())) for layer, box in lef["shapes"])
            def_set = sorted((layer, tuple(box.to_s().split())) for layer, box in layout["shapes"])
            if lef_set != def_set:
                failures.append(f"supply pin {name}: {len(lef_set)} stripes in the LEF and {len(def_set)}"
                                f" in the DEF, not the same")
            continue
        signal += 1
        if len(lef["shapes"]) != 1 or len(layout["shapes"]) != 1:
            failures.append(f"pin {name}: {len(lef['shapes'])} shapes in the LEF, {len(layout['shapes'])} in the DEF")
            continue
        (lef_layer, lef_box), (def_layer, def_box) = lef["shapes"][0], layout["shapes"][0]
        side = edge(def_box, die)
        edges[side] = edges.get(side, 0) + 1
        if (lef_layer, lef_box) != (def_layer, def_box) or edge(lef_box, die) != side:
            failures.append(f"pin {name} moved: LEF {describe(lef_layer, lef_box)} {edge(lef_box, die)},"
                            f" DEF {describe(def_layer, def_box)} {side}")
        if side == "inside":
            failures.append(f"pin {name} lies on no edge of the block")

        # Antenna figures
        antenna = lef["antenna"]
        if layout["direction"] == "OUTPUT" and antenna.get("ANTENNADIFFAREA", 0.0) <= 0.0:
            failures.append(f"output {name} has no ANTENNADIFFAREA")
        if layout["direction"] == "INPUT" and not any(value > 0.0 for value in antenna.values()):
            failures.append(f"input {name} has neither ANTENNAGATEAREA nor ANTENNADIFFAREA")

    # Obstructions
    die_region = db.Region(die)
    for layer in OBSTRUCTED:
        if layer not in obstruction:
            failures.append(f"no obstruction on {layer}")
            continue
        pins = db.Region()
        for pin in lef_pins.values():
            for pin_layer, box in pin["shapes"]:
                if pin_layer == layer:
                    pins.insert(box)
        covered = obstruction[layer].merged()
        if not (covered & pins).is_empty():
            failures.append(f"{layer}: the obstruction covers {(covered & pins).count()} pin shapes")
        open_area = (die_region - covered) - pins.sized(OPENING_REACH)
        if not open_area.is_empty():
            box = open_area.bbox()
            failures.append(f"{layer}: {open_area.count()} openings in the obstruction away from any pin,"
                            f" within {describe(layer, box)}")
        print(f"{layer}: obstructed but for {pins.count()} pin shapes and their openings")
    topmetal2 = [number for number, line in enumerate(lines, 1) if re.search(r"\bTop(Metal|Via)2\b", line)]
    if topmetal2:
        failures.append(f"TopMetal2 or TopVia2 named on LEF lines {topmetal2[:5]}")

    print(f"{signal} signal pins by edge: " + ", ".join(f"{side} {count}" for side, count in sorted(edges.items())))
    print(f"{supply} supply pins on {SUPPLY_LAYER}")
    if failures:
        for failure in failures[:30]:
            print(f"FAIL: {failure}")
        print(f"FAIL: {len(failures)} differences between {sys.argv[1]} and {sys.argv[2]}")
        sys.exit(1)
    print(f"PASS: {signal + supply} pins of {sys.argv[1]} match {sys.argv[2]}")


if __name__ == "__main__":
    main()
