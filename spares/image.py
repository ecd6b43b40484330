"""Picture of the spare build: the design's cells and registers, the SRAMs, and each spare group."""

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
    "control": ("groups beside control units", "#d62728"),
    "reach": ("groups for reach", "#ff7f0e"),
    "sram": ("SRAMs", "#fdd49e"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=2400)
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    die, components, _ = read_def(args.def_file)
    plan = json.load(open(args.plan))

    def box_of(name):
        master, x, y, orient = components[name]
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return db.DBox(x, y, x + width, y + height)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spares")
    layers = {key: layout.layer(index + 1, 0) for index, key in enumerate(STYLES)}
    text_layer = layout.layer(100, 0)
    frame_layer = layout.layer(101, 0)

    group_of = {}
    for group in plan["groups"]:
        for member in group["spares"] + group["ties"]:
            group_of[member["name"]] = group
    for name, (master, *_) in components.items():
        if FILL.match(master) or name in group_of:
            continue
        if masters[master]["class"] == "BLOCK":
            top.shapes(layers["sram"]).insert(box_of(name))
        elif REGISTER.match(master):
            top.shapes(layers["registers"]).insert(box_of(name))
        else:
            top.shapes(layers["cells"]).insert(box_of(name))

    # Each group: its cells and a frame, enlarged so that it shows at the die's scale, and its number
    die_box = db.DBox(*die)
    label_height = die_box.height() / 30
    missing = [name for name in group_of if name not in components]
    if missing:
        sys.exit(f"ERROR: {len(missing)} spares of the plan are not in the DEF, such as {missing[0]}")
    for group in plan["groups"]:
        key = "control" if "anchor" in group else "reach"
        frame = db.DBox()
        for member in group["spares"] + group["ties"]:
            box = box_of(member["name"])
            top.shapes(layers[key]).insert(box)
            frame += box
        frame = frame.enlarged(8, 8)
        top.shapes(layers[key]).insert(db.DPath([frame.p1, db.DPoint(frame.right, frame.bottom), frame.p2,
                                                 db.DPoint(frame.left, frame.top), frame.p1], 3.0))
        number = group["name"].removeprefix("spare_g")
        centre = db.DPoint(frame.center().x, frame.top + label_height * 0.8)
        top.shapes(text_layer).insert(lettering(number, label_height, layout.dbu, centre=centre))
    top.shapes(frame_layer).insert(die_box)

    # Legend below the die
    swatch = label_height
    pitch = die_box.width() / len(STYLES)
    for index, (key, (label, _)) in enumerate(STYLES.items()):
        left = die_box.left + index * pitch
        bottom = die_box.bottom - swatch * 2.2
        top.shapes(layers[key]).insert(db.DBox(left, bottom, left + swatch * 2, bottom + swatch))
        top.shapes(text_layer).insert(lettering(label, label_height * 0.8, layout.dbu,
                                                corner=(left + swatch * 2.6, bottom)))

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
        properties.dither_pattern = 1 if layer == frame_layer else 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)

    view.max_hier()
    target = die_box.enlarged(die_box.width() * 0.01, label_height * 1.5)
    target += db.DPoint(die_box.left, die_box.bottom - swatch * 3)
    height = round(args.width * target.height() / target.width())
    view.save_image_with_options(args.output, args.width, height, 0, 2, 0, target, False)
    print(f"{len(plan['groups'])} groups, {len(group_of)} cells; wrote {args.output} ({args.width} x {height})")


if __name__ == "__main__":
    main()
