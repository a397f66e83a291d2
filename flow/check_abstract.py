# ==============================================================================
# check_abstract.py : LEF abstract held against the routed GDS
# ==============================================================================

import os
import re
import sys

import klayout.db as db

lef_file, gds_file, top_name = sys.argv[1], sys.argv[2], sys.argv[3]
CHECKED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SUPPLIES = {"VDD", "VSS"}


def fail(message):
    print(f"ABSTRACT FAIL: {message}")
    sys.exit(1)


for name in (lef_file, gds_file):
    if not os.path.exists(name):
        fail(f"missing {name}")

# Drawing layer of each routing layer, from the kit's map
drawing = {}
with open(os.environ["GDS_LAYER_MAP"]) as handle:
    for line in handle:
        words = line.split()
        if len(words) == 4 and words[1].startswith("NET,"):
            drawing[words[0]] = (int(words[2]), int(words[3]))
for layer in CHECKED + ["TopMetal2"]:
    if layer not in drawing:
        fail(f"the layer map gives no drawing layer for {layer}")

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

layout = db.Layout()
layout.read(gds_file)
top = layout.cell(top_name)
if top is None:
    fail(f"no cell {top_name} in {gds_file}")
scale = 1.0 / layout.dbu


def to_dbu(values):
    return [round(float(value) * scale) for value in values]


# pins: name -> layer -> Region; obstructions: layer -> Region
pins = {}
obstructions = {}
size = None
pin = None
layer = None
in_obstructions = False
with open(lef_file) as handle:
    statements = re.sub(r"#[^\n]*", "", handle.read()).split(";")
for statement in statements:
    words = statement.split()
    while words:
        keyword = words[0]
        if keyword == "SIZE":
            size = to_dbu([words[1], words[3]])
            words = []
        elif keyword == "PIN":
            pin = words[1]
            pins[pin] = {}
            words = words[2:]
        elif keyword == "OBS":
            in_obstructions = True
            pin = None
            words = words[1:]
        elif keyword == "END":
            if len(words) > 1 and words[1] == pin:
                pin = None
                words = words[2:]
            else:
                if in_obstructions and pin is None:
                    in_obstructions = False
                words = words[1:]
        elif keyword == "LAYER":
            layer = words[1]
            words = []
        elif keyword in ("RECT", "POLYGON"):
            values = to_dbu(words[1:])
            if keyword == "RECT" and len(values) != 4 or len(values) % 2:
                fail(f"unparsed {keyword} in {lef_file}: {' '.join(words)}")
            if keyword == "RECT":
                shape = db.Region(db.Box(*values))
            else:
                points = [db.Point(values[i], values[i + 1]) for i in range(0, len(values), 2)]
                shape = db.Region(db.Polygon(points))
            if in_obstructions and pin is None:
                obstructions.setdefault(layer, db.Region()).insert(shape)
            elif pin is not None:
                pins[pin].setdefault(layer, db.Region()).insert(shape)
            else:
                fail(f"a {keyword} outside any PIN or OBS in {lef_file}")
            words = []
        else:
            words = words[1:]

if size is None or not pins:
    fail(f"{lef_file} has no SIZE or no PIN")
outline = db.Region(db.Box(0, 0, size[0], size[1]))

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

failures = []
for name in SUPPLIES:
    if set(pins.get(name, {})) != {"TopMetal1"}:
        failures.append(f"supply pin {name} is on {sorted(pins.get(name, {}))}, not TopMetal1 alone")
for name, shapes in pins.items():
    if name in SUPPLIES:
        continue
    for layer_name, region in shapes.items():
        if layer_name not in CHECKED[:5]:
            failures.append(f"signal pin {name} is on {layer_name}")
        elif (region - obstructions.get(layer_name, db.Region())).is_empty():
            failures.append(f"signal pin {name} lies under the obstruction of {layer_name}")

for layer_name in set(obstructions) | {l for shapes in pins.values() for l in shapes}:
    if layer_name not in CHECKED:
        failures.append(f"the abstract has shapes on {layer_name}")

print(f"{'layer':<10} {'routed um2':>14} {'obstructed':>11} {'uncovered um2':>14}")
for layer_name in CHECKED:
    index = layout.find_layer(*drawing[layer_name])
    routed = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
    routed.merge()
    covered = obstructions.get(layer_name, db.Region()).dup()
    for shapes in pins.values():
        if layer_name in shapes:
            covered += shapes[layer_name]
    covered.merge()
    uncovered = routed - covered
    pin_metal = db.Region()
    for shapes in pins.values():
        if layer_name in shapes:
            pin_metal += shapes[layer_name]
    pin_without_metal = pin_metal - routed
    area = routed.area() / scale**2
    print(f"{layer_name:<10} {area:14.1f} {100.0 * covered.area() / outline.area():10.1f}% "
          f"{uncovered.area() / scale**2:14.3f}")
    if not uncovered.is_empty():
        box = uncovered.bbox()
        failures.append(f"{layer_name}: {uncovered.count()} routed shapes outside the abstract's pins and "
                        f"obstructions, within ({box.left / scale}, {box.bottom / scale}) to "
                        f"({box.right / scale}, {box.top / scale}) um")
    if not pin_without_metal.is_empty():
        failures.append(f"{layer_name}: {pin_without_metal.count()} pin shapes without routed metal under them")

index = layout.find_layer(*drawing["TopMetal2"])
if index is not None and not db.Region(top.begin_shapes_rec(index)).is_empty():
    failures.append("the GDS has TopMetal2 shapes, which belong to the chip")

if failures:
    print("\n".join(failures))
    fail(f"{len(failures)} problems in {lef_file}")
print(f"ABSTRACT PASS: {lef_file}, {len(pins)} pins, every routed shape of Metal1 to TopMetal1 covered")
