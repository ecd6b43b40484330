"""GDS of the routed block from its DEF and the kit's cell and SRAM layouts, and a picture of it."""

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

# GDS layer numbers of the routing layers: drawing 0, pin 2, label 25
ROUTING_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
                  "TopMetal1": 126, "TopMetal2": 134}
DRAWING, PIN, LABEL = 0, 2, 25


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--picture", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cell-gds", nargs="+", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--layer-properties")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    # DEF with LEF abstracts
    # The LEF paths are given whole, so nothing depends on the folder of the DEF.
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = os.path.abspath(args.layer_map)
    lefdef.lef_files = [os.path.abspath(path) for path in [args.tech_lef] + args.lef]
    lefdef.read_lef_with_def = False
    lefdef.produce_pins = True
    lefdef.produce_labels = True
    lefdef.produce_lef_pins = True
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    design = top.name

    # Abstracts out, kit layouts in
    # Via cells made from the DEF (VIA_*) stay; every other cell is emptied and
    # filled again from the kit's GDS of the same name.
    abstract_names = set()
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
            continue
        abstract_names.add(cell.name)
        cell.clear()
    for path in args.cell_gds:
        layout.read(path)
    empty = sorted(name for name in abstract_names if layout.cell(name).is_empty())
    if empty:
        sys.exit(f"ERROR: no layout for {len(empty)} cells, such as {empty[:5]}")

    # Pins on the pin datatype
    # The decks read a pin from its layer's pin datatype and its name from the
    # label datatype, so every top-level pin shape on a drawing layer is copied
    # there when the reader left it out.
    pin_count = 0
    for number in ROUTING_LAYERS.values():
        pin_layer = layout.find_layer(number, PIN)
        label_layer = layout.find_layer(number, LABEL)
        if label_layer is None:
            continue
        if pin_layer is None:
            pin_layer = layout.layer(number, PIN)
        pins = db.Region(top.begin_shapes_rec(pin_layer)).merged()
        drawing = layout.find_layer(number, DRAWING)
        for label in top.shapes(label_layer).each():
            if not label.is_text():
                continue
            spot = db.Box(label.text_pos, label.text_pos).enlarged(1, 1)
            if pins.interacting(db.Region(spot)).is_empty() and drawing is not None:
                under = db.Region(top.shapes(drawing)).interacting(db.Region(spot))
                top.shapes(pin_layer).insert(under)
            pin_count += 1
    print(f"{design}: {pin_count} labelled pins on the routing layers")

    # Top cell and its tree only
    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(design)
    result_top.copy_tree(layout.cell(design))
    # No time stamps, so that the same layout always streams to the same bytes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    result.write(args.gds, options)
    print(f"wrote {args.gds}")

    # Picture
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(args.gds, True)
    if args.layer_properties:
        view.load_layer_props(args.layer_properties)
    view.max_hier()
    view.zoom_fit()
    box = result_top.dbbox()
    height = max(1, round(args.width * box.height() / box.width()))
    view.save_image(args.picture, args.width, height)
    print(f"wrote {args.picture} ({args.width} x {height})")


if __name__ == "__main__":
    main()
