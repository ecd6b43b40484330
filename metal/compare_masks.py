"""Layer-by-layer comparison of two GDS files of one block, for a metal-only change.

Lists the layers (by GDS layer number, with the kit's name) whose shapes differ, which are the
masks to make again, and exits 1 if any layer outside the allowed ones differs. Both files must
come from the same cell libraries: a library cell that differs, or an instance of a cell that was
added, removed or placed differently, counts against every layer the cell draws on.
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

ALLOWED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4"]


def layer_names(properties):
    names = {}
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source:
            continue
        match = re.match(r"(\d+)/(\d+)", source)
        if match:
            names.setdefault(int(match.group(1)), name.split(".")[0])
    return names


def shapes_by_layer(layout, cell):
    """Polygons and texts of one cell, by GDS layer number, hierarchy not followed."""
    regions = {}
    texts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = cell.shapes(index)
        if shapes.is_empty():
            continue
        region = regions.setdefault(info.layer, db.Region())
        region.insert(shapes)
        labels = texts.setdefault(info.layer, [])
        for shape in shapes.each(db.Shapes.STexts):
            labels.append((info.datatype, shape.text.string, str(shape.text.trans)))
    return regions, texts


def drawn_layers(layout, cell):
    """Every layer a cell draws on, its children included."""
    layers = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            layers.add(layout.get_info(index).layer)
    return layers


def instances(cell):
    placed = []
    for instance in cell.each_inst():
        array = instance.cell_inst
        placed.append((instance.cell.name, str(array.trans), array.na, array.nb, str(array.a), str(array.b)))
    return sorted(placed)


def differing_layers(regions_a, texts_a, regions_b, texts_b):
    differ = set()
    for layer in set(regions_a) | set(regions_b):
        region_a = regions_a.get(layer, db.Region())
        region_b = regions_b.get(layer, db.Region())
        if not (region_a ^ region_b).is_empty():
            differ.add(layer)
    for layer in set(texts_a) | set(texts_b):
        if sorted(texts_a.get(layer, [])) != sorted(texts_b.get(layer, [])):
            differ.add(layer)
    return differ


def compare(before_path, after_path, names):
    before = db.Layout()
    before.read(before_path)
    after = db.Layout()
    after.read(after_path)
    if before.dbu != after.dbu:
        raise SystemExit(f"FAIL database units differ: {before.dbu} and {after.dbu}")
    top_before = before.top_cell()
    top_after = after.top_cell()
    if top_before.name != top_after.name:
        raise SystemExit(f"FAIL top cells differ: {top_before.name} and {top_after.name}")

    differ = {}

    def note(layers, reason):
        for layer in layers:
            differ.setdefault(layer, []).append(reason)

    # Library cells, shape by shape
    cells_before = {cell.name: cell for cell in before.each_cell() if cell.cell_index() != top_before.cell_index()}
    cells_after = {cell.name: cell for cell in after.each_cell() if cell.cell_index() != top_after.cell_index()}
    for name in sorted(set(cells_before) | set(cells_after)):
        if name not in cells_after:
            note(drawn_layers(before, cells_before[name]), f"cell {name} only in the first file")
            continue
        if name not in cells_before:
            note(drawn_layers(after, cells_after[name]), f"cell {name} only in the second file")
            continue
        layers = differing_layers(*shapes_by_layer(before, cells_before[name]),
                                  *shapes_by_layer(after, cells_after[name]))
        if instances(cells_before[name]) != instances(cells_after[name]):
            layers |= drawn_layers(before, cells_before[name]) | drawn_layers(after, cells_after[name])
        note(layers, f"cell {name}")

    # Instances in the top cell: one added, removed or placed differently changes its layers
    placed_before = instances(top_before)
    placed_after = instances(top_after)
    if placed_before != placed_after:
        only_before = set(placed_before) - set(placed_after)
        only_after = set(placed_after) - set(placed_before)
        for entry in sorted(only_before):
            note(drawn_layers(before, before.cell(entry[0])), f"instance of {entry[0]} at {entry[1]} only in the first file")
        for entry in sorted(only_after):
            note(drawn_layers(after, after.cell(entry[0])), f"instance of {entry[0]} at {entry[1]} only in the second file")
        print(f"instances: {len(only_before)} only in the first file, {len(only_after)} only in the second")
    else:
        print(f"instances: {len(placed_before)} in the top cell, the same in both files")

    # The top cell's own shapes: routing, vias, pins and the grid
    note(differing_layers(*shapes_by_layer(before, top_before), *shapes_by_layer(after, top_after)), "top cell shapes")

    all_layers = {before.get_info(i).layer for i in before.layer_indexes()} | \
        {after.get_info(i).layer for i in after.layer_indexes()}
    return differ, all_layers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before", help="GDS of the released layout")
    parser.add_argument("after", help="GDS of the changed layout")
    parser.add_argument("--layer-properties", required=True, help="the kit's KLayout layer properties, for layer names")
    parser.add_argument("--allow", nargs="*", default=ALLOWED, help="layers that may differ")
    args = parser.parse_args()

    names = layer_names(args.layer_properties)
    differ, all_layers = compare(args.before, args.after, names)
    allowed = set(args.allow)
    unknown = sorted(layer for layer in all_layers if layer not in names)
    if unknown:
        print(f"FAIL layers without a name in the kit's layer properties: {unknown}")
        sys.exit(1)

    failed = False
    print(f"{len(all_layers)} layers drawn; {len(differ)} differ")
    for layer in sorted(all_layers):
        name = names[layer]
        if layer not in differ:
            print(f"  same    {layer:4d} {name}")
            continue
        reasons = differ[layer]
        shown = ", ".join(reasons[:3]) + (f" and {len(reasons) - 3} more" if len(reasons) > 3 else "")
        if name in allowed:
            print(f"  differs {layer:4d} {name}: mask to make again ({shown})")
        else:
            print(f"FAIL differs {layer:4d} {name}, outside {' '.join(args.allow)} ({shown})")
            failed = True
    masks = [names[layer] for layer in sorted(differ)]
    print(f"masks to make again: {' '.join(masks) if masks else 'none'}")
    if failed:
        print("FAIL mask comparison: a layer outside the allowed ones differs")
        sys.exit(1)
    print("PASS mask comparison")


if __name__ == "__main__":
    main()
