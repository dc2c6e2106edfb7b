# deliberate test bug, an M8 strap across the top cell of the final GDS
import os
import klayout.db as db

path = os.environ.get("FAULT_GDS", "build/flow/results/asap7/tile_binner/base/6_final.gds")
layout = db.Layout()
layout.read(path)
top = layout.top_cell()

# M8 drawing is 80/0 in the kit's layer properties
m8 = layout.layer(db.LayerInfo(80, 0))
box = top.bbox()
strap = db.Box(box.left, box.center().y - 272, box.right, box.center().y + 272)
top.shapes(m8).insert(strap)
print(f"M8 strap {strap} added to {top.name}")
layout.write(path)
