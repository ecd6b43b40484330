"""Picture of the ECO's region: its new cells, the counters they serve and the release's cells."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from unit_image import colour, lettering, read_def, read_lefs  # noqa: E402

ECO_CELL = re.compile(r"eco_(?!fill_)(\w+?)_(\d+|gate)$")
COUNTER = re.compile(r"u_sequencer\.counter_q\[(\d+)\]")
FILL = re.compile(r"sg13g2_(fill|decap)")
NAMES = ["frames", "dropped", "malformed", "overrun", "enc_reuse", "lines", "partial"]
STYLES = {
    "eco": ("ECO cells", "#d62728"),
    "held": ("held counters' registers", "#1f77b4"),
    "wrapping": ("wrapping counters' registers", "#9edae5"),
    "release": ("other cells of release 1.0", "#c7c7c7"),
    "wire": ("ECO connections (flight lines)", "#ff7f0e"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--margin", type=float, default=20.0)
    parser.add_argument("--width", type=int, default=20.0)
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    _, components, nets = read_def(args.def_file)

    def box_of(name):
        master, x, y, orient = components[name]
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return db.DBox(x, y, x + width, y + height)

    eco = {name: ECO_CELL.match(name).group(1) for name in components if ECO_CELL.match(name)}
    if not eco:
        sys.exit(f"ERROR: no ECO cell in {args.def_file}")
    held = {NAMES.index(group) for group in eco.values()}
    region = db.DBox()
    for name in eco:
        region += box_of(name)
    region = region.enlarged(args.margin, args.margin)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco_region")
    layers = {key: layout.layer(index + 1, 0) for index, key in enumerate(STYLES)}
    text_layer = layout.layer(100, 0)
    frame_layer = layout.layer(101, 0)

    for name, (master, *_) in components.items():
        if FILL.match(master) or masters[master]["class"] == "BLOCK":
            continue
        box = box_of(name)
        if not box.overlaps(region):
            continue
        counter = COUNTER.match(name)
        if name in eco:
            key = "eco"
        elif counter:
            key = "held" if int(counter.group(1)) // 16 in held else "wrapping"
        else:
            key = "release"
        top.shapes(layers[key]).insert(box)

    # Flight lines from each ECO cell to the drivers of its inputs and the loads of its output
    line_width = region.width() / 1000

    def flight(start, end):
        if box_of(end).overlaps(region):
            path = db.DPath([box_of(start).center(), box_of(end).center()], line_width)
            top.shapes(layers["wire"]).insert(path)

    for net in nets:
        pins = [(inst, pin) for inst, pin in net if inst in components]
        drivers = [inst for inst, pin in pins
                   if masters[components[inst][0]]["pins"].get(pin) == "OUTPUT"]
        if len(drivers) != 1:
            continue
        driver = drivers[0]
        for inst, _ in pins:
            if inst != driver and (inst in eco or driver in eco):
                flight(driver, inst)

    # One label a counter, at its gate
    label_height = region.width() / 50
    for name, group in eco.items():
        if name.endswith("_gate"):
            centre = box_of(name).center() + db.DVector(0, label_height * 1.2)
            top.shapes(text_layer).insert(lettering(group, label_height, layout.dbu, centre=centre))

    # Legend above the region, an entry a row
    swatch = label_height
    for index, key in enumerate(STYLES):
        left = region.left
        bottom = region.top + swatch * (1.0 + 1.8 * (len(STYLES) - 1 - index))
        top.shapes(layers[key]).insert(db.DBox(left, bottom, left + swatch * 2, bottom + swatch))
        top.shapes(text_layer).insert(lettering(STYLES[key][0], label_height * 0.8, layout.dbu,
                                                corner=(left + swatch * 2.6, bottom)))
    top.shapes(frame_layer).insert(region)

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
    target = region.enlarged(region.width() * 0.01, region.height() * 0.01)
    target += db.DPoint(region.left, region.top + swatch * (1.8 * len(STYLES) + 0.6))
    height = round(args.width * target.height() / target.width())
    view.save_image_with_options(args.output, args.width, height, 0, 2, 0, target, False)
    print(f"{len(eco)} ECO cells in a region of {region.width():.0f} x {region.height():.0f} um "
          f"at ({region.left:.0f}, {region.bottom:.0f}) um; wrote {args.output} ({args.width} x {height})")


if __name__ == "__main__":
    main()
