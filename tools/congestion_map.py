# ==============================================================================
# congestion_map.py : PNG of global-route usage from congestion_map.tcl
# ==============================================================================
# Usage: $PYTHON_EXE tools/congestion_map.py CONGESTION.txt PICTURE.png
#
# Each gcell is drawn in the colour of its busier direction: usage over
# capacity below 0.5, 0.5 to 0.7, 0.7 to 0.85, 0.85 to 1.0, and over 1.0.

import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "flow"))
from picture import save_picture  # noqa: E402

source, picture = sys.argv[1], sys.argv[2]

# Upper bound of each band of usage, fill colour
bands = [
    (0.5, 0xf4f4f4),
    (0.7, 0xfde6a0),
    (0.85, 0xf5a623),
    (1.0, 0xd0421b),
    (99.0, 0x7a0000),
]

layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("congestion")
band_layers = [layout.layer(order + 1, 0) for order in range(len(bands))]
macro_layer = layout.layer(20, 0)
die_layer = layout.layer(21, 0)
counts = [0] * len(bands)
cells = 0
with open(source) as handle:
    for line in handle:
        kind, *values = line.split()
        if kind == "gcell":
            x0, y0, x1, y1, horizontal, vertical = (float(value) for value in values)
            usage = max(horizontal, vertical)
            index = next(i for i, (limit, _) in enumerate(bands) if usage < limit or i == len(bands) - 1)
            counts[index] += 1
            cells += 1
            if index:
                top.shapes(band_layers[index]).insert(db.DBox(x0, y0, x1, y1))
        elif kind == "macro":
            top.shapes(macro_layer).insert(db.DBox(*(float(value) for value in values)))
        elif kind == "die":
            top.shapes(die_layer).insert(db.DBox(*(float(value) for value in values)))
        else:
            sys.exit(f"congestion_map.py: unknown line: {line.strip()}")
if not cells:
    sys.exit(f"congestion_map.py: {source} holds no gcell")

layers = [(order + 1, fill, fill, 0) for order, (_, fill) in enumerate(bands)]
layers += [(20, 0x2a5d34, 0x10301a, 0), (21, 0xffffff, 0x000000, 1)]
save_picture(layout, layers, picture, 1000, 600)
lower = 0.0
for (limit, _), count in zip(bands, counts):
    print(f"usage {lower:.2f} to {limit:.2f}: {count} gcells ({100.0 * count / cells:.1f}%)")
    lower = limit
