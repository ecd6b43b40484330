"""Picture of the metal ECO: the spare groups it uses, the cells on its nets and their new routes."""

import argparse
import json
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from unit_image import colour, lettering, read_def, read_lefs  # noqa: E402

FILL = re.compile(r"sg13g2_(fill|decap)")
REGISTER = re.compile(r"sg13g2_(sdfrbpq|dfrbp)")
STYLES = {
    "cells": ("design cells", "#d9d9d9"),
    "registers": ("registers", "#9ecae1"),
    "spares": ("spares left", "#fdae6b"),
    "eco_cells": ("design cells on the ECO's nets", "#31a354"),
    "used": ("spares used", "#d62728"),
    "wires": ("the ECO's nets as routed", "#6a3d9a"),
}
GAP = 0.04


def read_moves(path):
    moves = []
    for line in open(path):
        words = line.split()
        if words and not words[0].startswith("#"):
            if len(words) != 4:
                sys.exit(f"ERROR: cannot read '{line.strip()}' in {path}")
            moves.append(words)
    if not moves:
        sys.exit(f"ERROR: no pin moves in {path}")
    return moves


def read_routes(path, names):
    """Pins and wire segments (x1, y1, x2, y2 in um) of the named nets; vias and patches are left out."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nNETS"):text.index("END NETS")]
    nets = {}
    for statement in re.split(r"^\s*- ", section, flags=re.M)[1:]:
        name = statement.split(None, 1)[0].replace("\\", "")
        if name not in names:
            continue
        head, _, routing = statement.partition("+ ROUTED")
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        segments = []
        for piece in re.split(r"\bNEW\b", routing):
            piece = re.sub(r"RECT \([^)]*\)", "", piece)
            last = None
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", piece):
                point = (float(x) / units if x != "*" else last[0], float(y) / units if y != "*" else last[1])
                if last is not None:
                    segments.append((*last, *point))
                last = point
        nets[name] = (pins, segments)
    missing = names - set(nets)
    if missing:
        sys.exit(f"ERROR: nets of the list not in {path}: {' '.join(sorted(missing))}")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--used", required=True, metavar="CONNECTIONS", help="the ECO's list of pin moves")
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=2400)
    parser.add_argument("--panel-width", type=float, default=70.0, help="um of layout across each group's panel")
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    _, components, _ = read_def(args.def_file)
    plan = json.load(open(args.plan))
    moves = read_moves(args.used)
    new_nets = {to for _, _, _, to in moves}
    nets = read_routes(args.def_file, new_nets)

    def box_of(name):
        master, x, y, orient = components[name]
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return db.DBox(x, y, x + width, y + height)

    group_of = {member["name"]: group["name"] for group in plan["groups"]
                for member in group["spares"] + group["ties"]}
    used = {inst for inst, *_ in moves if inst in group_of}
    groups = sorted({group_of[name] for name in used}, key=lambda name: int(name.removeprefix("spare_g")))
    on_nets = {inst for pins, _ in nets.values() for inst, _ in pins if inst in components}

    # Shapes in um, by style
    shapes = {key: [] for key in STYLES}
    for name, (master, *_) in components.items():
        if FILL.match(master) or masters[master]["class"] == "BLOCK":
            continue
        if name in used:
            key = "used"
        elif name in group_of:
            key = "spares"
        elif name in on_nets:
            key = "eco_cells"
        elif REGISTER.match(master):
            key = "registers"
        else:
            key = "cells"
        shapes[key].append(box_of(name))
    segments = [segment for _, net_segments in nets.values() for segment in net_segments]

    # Windows: the whole ECO, and each group with the cells on its nets close by
    def group_box(group):
        box = db.DBox()
        for name, owner in group_of.items():
            if owner == group:
                box += box_of(name)
        return box

    overview = db.DBox()
    for group in groups:
        overview += group_box(group)
    for inst in on_nets:
        overview += box_of(inst)
    for x1, y1, x2, y2 in segments:
        overview += db.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
    overview = overview.enlarged(12, 12)

    # Every group's panel at one scale, centred on the spares it gives and the cells they drive or
    # are driven by close to them
    panel_width = overview.width() * (1 - 2 * GAP) / len(groups)
    panel_height = panel_width * 0.7
    windows = []
    for group in groups:
        middle = db.DBox()
        for name in used:
            if group_of[name] == group:
                middle += box_of(name)
        spares = middle.center()
        for inst in on_nets:
            cell = box_of(inst)
            if abs(cell.center().x - spares.x) + abs(cell.center().y - spares.y) < 40:
                middle += cell
        half = args.panel_width / 2
        windows.append(db.DBox(middle.center().x - half, middle.center().y - half * 0.7,
                               middle.center().x + half, middle.center().y + half * 0.7))

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("metal_eco")
    layers = {key: layout.layer(index + 1, 0) for index, key in enumerate(STYLES)}
    text_layer = layout.layer(100, 0)
    frame_layer = layout.layer(101, 0)
    pixel = overview.width() / args.width
    label_height = pixel * 20

    def draw(window, corner, scale, title):
        """Shapes inside window, scaled and moved so that its lower left corner lands on corner."""
        place = db.DCplxTrans(scale, 0, False, corner.x - window.left * scale, corner.y - window.bottom * scale)
        clip = db.Region(window.to_itype(layout.dbu))
        moved = db.ICplxTrans(place.to_itrans(layout.dbu))
        for key, boxes in shapes.items():
            region = db.Region([box.to_itype(layout.dbu) for box in boxes if box.overlaps(window)])
            if key == "wires":
                width = pixel * 2.5 / scale
                for x1, y1, x2, y2 in segments:
                    path = db.DPath([db.DPoint(x1, y1), db.DPoint(x2, y2)], width, width / 2, width / 2)
                    region.insert(path.to_itype(layout.dbu))
            top.shapes(layers[key]).insert((region & clip).transformed(moved))
        frame = place * window
        top.shapes(frame_layer).insert(db.DPath([frame.p1, db.DPoint(frame.right, frame.bottom), frame.p2,
                                                 db.DPoint(frame.left, frame.top), frame.p1], pixel * 2))
        top.shapes(text_layer).insert(lettering(title, label_height, layout.dbu,
                                                corner=(frame.left, frame.top + label_height * 0.5)))

        # Scale bar in the lower left corner
        length = 100 if window.width() > 600 else 10
        left = frame.left + label_height
        bottom = frame.bottom + label_height * 0.6
        top.shapes(text_layer).insert(db.DBox(left, bottom, left + length * scale, bottom + pixel * 3))
        top.shapes(text_layer).insert(lettering(f"{length} um", label_height * 0.8, layout.dbu,
                                                corner=(left + length * scale + label_height * 0.4, bottom)))
        return place

    # Overview on top, one panel a group below it
    draw(overview, db.DPoint(overview.left, overview.bottom), 1.0, "the ECO's nets between the groups")
    for group in groups:
        box = group_box(group)
        number = group.removeprefix("spare_g").lstrip("0") or "0"
        centre = db.DPoint(box.center().x, box.top + label_height)
        top.shapes(text_layer).insert(lettering(number, label_height, layout.dbu, centre=centre))

    panel_top = overview.bottom - label_height * 3
    for index, (group, window) in enumerate(zip(groups, windows)):
        corner = db.DPoint(overview.left + index * (panel_width + overview.width() * GAP), panel_top - panel_height)
        place = draw(window, corner, panel_width / window.width(),
                     f"{group}: " + " ".join(sorted(name.removeprefix(group + "_") for name in used
                                                    if group_of[name] == group)))
        # Labels of the spares used, above their cells, or below or beside where that is taken
        taken = []
        for name in sorted(used, key=lambda name: -box_of(name).top):
            if group_of[name] != group:
                continue
            cell = place * box_of(name)
            size = label_height * 0.8
            for centre in (db.DPoint(cell.center().x, cell.top + size * 0.8),
                           db.DPoint(cell.center().x, cell.bottom - size * 0.8),
                           db.DPoint(cell.right + size * 3.5, cell.center().y),
                           db.DPoint(cell.left - size * 3.5, cell.center().y)):
                label = lettering(name.removeprefix(group + "_"), size, layout.dbu, centre=centre)
                if not any(label.bbox().enlarged(20, 20).overlaps(other) for other in taken):
                    break
            taken.append(label.bbox())
            top.shapes(text_layer).insert(label)

    # Legend below the panels
    swatch = label_height
    legend_bottom = panel_top - panel_height - swatch * 2.5
    left = overview.left
    for key, (label, _) in STYLES.items():
        top.shapes(layers[key]).insert(db.DBox(left, legend_bottom, left + swatch * 2, legend_bottom + swatch))
        text = lettering(label, label_height * 0.8, layout.dbu, corner=(left + swatch * 2.6, legend_bottom))
        top.shapes(text_layer).insert(text)
        left = text.bbox().right * layout.dbu + swatch * 3

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    styles = [(layers[key], fill) for key, (_, fill) in STYLES.items()]
    styles += [(text_layer, "#000000"), (frame_layer, "#000000")]
    for layer, fill in styles:
        properties = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = colour(fill)
        properties.frame_color = colour(fill)
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)

    view.max_hier()
    target = db.DBox(overview.left, legend_bottom, overview.right, overview.top + label_height * 2)
    target = target.enlarged(label_height, label_height)
    height = round(args.width * target.height() / target.width())
    view.save_image_with_options(args.output, args.width, height, 0, 2, 0, target, False)
    print(f"{len(used)} spares used in {len(groups)} groups, {len(new_nets)} nets, {len(on_nets)} cells on them; "
          f"wrote {args.output} ({args.width} x {height})")


if __name__ == "__main__":
    main()
