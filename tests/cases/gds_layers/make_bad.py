import sys

import klayout.db as db

# M7 drawing is 70/0 and M8 drawing 80/0 in the kit's layer properties
M7 = db.LayerInfo(70, 0)
M8 = db.LayerInfo(80, 0)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("bad_top")
strap = layout.create_cell("bad_strap")

# a legal M7 strap at the top, and an M8 shape one level down
top.shapes(layout.layer(M7)).insert(db.Box(0, 0, 544, 20000))
strap.shapes(layout.layer(M8)).insert(db.Box(0, 0, 20000, 800))
top.insert(db.CellInstArray(strap.cell_index(), db.Trans(db.Point(0, 5000))))

layout.write(sys.argv[1])
