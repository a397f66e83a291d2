# ==============================================================================
# image.py : small PNG of a placed layout, drawn with KLayout
# ==============================================================================

import sys

import klayout.db as db

from picture import save_picture

boxes, picture = sys.argv[1], sys.argv[2]

# Kind: fill colour, frame colour, dither pattern (0 solid, 1 hollow), layer
styles = {
    "core":    (0xffffff, 0x808080, 1, 1),
    "cell":    (0xb0b8c0, 0xb0b8c0, 0, 2),
    "flop":    (0x4f7fbf, 0x4f7fbf, 0, 3),
    "keepout": (0xd04040, 0xd04040, 5, 4),
    "channel": (0xe0a030, 0xe0a030, 9, 5),
    "macro":   (0x2a5d34, 0x10301a, 0, 6),
    "pin":     (0xe00000, 0xe00000, 0, 7),
    "die":     (0xffffff, 0x000000, 1, 8),
}

layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("estuary_ec")
layers = {kind: layout.layer(order, 0) for kind, (_, _, _, order) in styles.items()}
with open(boxes) as handle:
    for line in handle:
        kind, *corners = line.split()
        x0, y0, x1, y1 = (float(value) for value in corners)
        if kind == "pin":
            x0, y0, x1, y1 = x0 - 4, y0 - 4, x1 + 4, y1 + 4
        top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))

layers = [(order, fill, frame, dither) for (fill, frame, dither, order) in styles.values()]
save_picture(layout, layers, picture, 1000, 520)
