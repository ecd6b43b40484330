"""Small GDS cases for the mask comparison, written into a folder.

base.gds is a top cell with two placed library cells and some routing; metal.gds changes only
Metal2, Via1 and Metal1 routing; base_changed.gds is base.gds with one Activ shape moved in a
library cell, and placed_changed.gds has one placed cell moved.
"""

import sys
from pathlib import Path

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)


def build(activ_shift=0, move_second=0, metal_change=False):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("LIB_INV")
    cell.shapes(layout.layer(*ACTIV)).insert(db.Box(100 + activ_shift, 200, 900 + activ_shift, 1600))
    cell.shapes(layout.layer(*GATPOLY)).insert(db.Box(450, 100, 550, 1700))
    cell.shapes(layout.layer(*CONT)).insert(db.Box(200, 300, 360, 460))
    cell.shapes(layout.layer(*METAL1)).insert(db.Box(150, 250, 410, 510))
    top = layout.create_cell("TOP")
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(0, 0)))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(2000 + move_second, 0)))
    metal1 = layout.layer(*METAL1)
    via1 = layout.layer(*VIA1)
    metal2 = layout.layer(*METAL2)
    top.shapes(metal2).insert(db.Box(200, 300, 2400, 500))
    top.shapes(via1).insert(db.Box(230, 330, 380, 480))
    top.shapes(layout.layer(8, 25)).insert(db.Text("A", db.Trans(300, 400)))
    if metal_change:
        top.shapes(metal2).insert(db.Box(200, 900, 2400, 1100))
        top.shapes(via1).insert(db.Box(2230, 930, 2380, 1080))
        top.shapes(metal1).insert(db.Box(2150, 850, 2450, 1150))
    return layout


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    build().write(str(out / "base.gds"))
    build(metal_change=True).write(str(out / "metal.gds"))
    build(activ_shift=40, metal_change=True).write(str(out / "base_changed.gds"))
    build(move_second=480, metal_change=True).write(str(out / "placed_changed.gds"))


if __name__ == "__main__":
    main()
