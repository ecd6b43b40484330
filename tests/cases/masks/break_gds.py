"""Copy of a GDS with one shape added on Activ in its top cell, for the mask comparison's broken case."""

import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
centre = top.bbox().center()
top.shapes(layout.layer(1, 0)).insert(db.Box(centre.x, centre.y, centre.x + 480, centre.y + 480))
layout.write(sys.argv[2])
