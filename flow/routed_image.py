# ==============================================================================
# routed_image.py : small PNG of a routed layout, drawn with KLayout
# ==============================================================================

import sys

import klayout.db as db

from picture import save_picture

stream, picture, top_name = sys.argv[1], sys.argv[2], sys.argv[3]

# Layer: GDS number and datatype, colour, order of drawing
styles = {
    "Metal2":    ((10, 0), 0x4f7fbf, 1),
    "Metal3":    ((30, 0), 0x40a060, 2),
    "Metal4":    ((50, 0), 0xd09030, 3),
    "Metal5":    ((67, 0), 0xc04040, 4),
    "TopMetal1": ((126, 0), 0x808080, 5),
}

source = db.Layout()
source.read(stream)
top = source.cell(top_name)

# Top-level wiring only, macros as solid boxes and the die as a frame
layout = db.Layout()
layout.dbu = source.dbu
drawn = layout.create_cell(top_name)
for name, ((number, datatype), colour, order) in styles.items():
    index = source.find_layer(number, datatype)
    target = layout.layer(order, 0)
    if index is not None:
        drawn.shapes(target).insert(top.shapes(index))
macro_layer = layout.layer(20, 0)
for instance in top.each_inst():
    if instance.cell.name.startswith("RM_IHPSG13_"):
        drawn.shapes(macro_layer).insert(instance.bbox())
frame_layer = layout.layer(21, 0)
drawn.shapes(frame_layer).insert(top.bbox())

layers = [(order, colour, colour, 0) for (_, colour, order) in styles.values()]
layers += [(20, 0x2a5d34, 0x2a5d34, 0), (21, 0x000000, 0x000000, 1)]
width = 1000
box = top.dbbox()
save_picture(layout, layers, picture, width, round(width * box.height() / box.width()))
