# ==============================================================================
# gds.py : routed DEF streamed out with the kit's cell layouts
# ==============================================================================

import os
import re
import sys

import klayout.db as db

definition, stream, top_name = sys.argv[1], sys.argv[2], sys.argv[3]
environment = os.environ


def words(name):
    return environment[name].split()


# The technology's LEF paths would count from the DEF's folder, and a LEF
# that is not found costs the vias with only a warning, so every path is
# given here in full.
technology = db.Technology()
technology.load(environment["GDS_TECHNOLOGY"])
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = environment["GDS_LAYER_MAP"]
config.read_lef_with_def = False
config.lef_files = [environment["TECH_LEF"], environment["SC_LEF"]] + words("MACRO_LEFS")

layout = db.Layout()
layout.read(definition, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"GDS FAIL: no cell {top_name} in {definition}")

# Abstracts out, kit layouts in; vias made from the DEF stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for name in [environment["GDS_STDCELL"]] + words("GDS_MACROS"):
    layout.read(name)

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)
result_top = result.cell(top_name)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

failures = []
allowed = re.compile(environment["GDS_ALLOW_EMPTY"])
for cell in result.each_cell():
    if cell.is_empty() and not allowed.fullmatch(cell.name):
        failures.append(f"cell {cell.name} is empty")

macros = 0
vias = 0
cells = 0
for instance in result_top.each_inst():
    name = instance.cell.name
    count = instance.size()
    if name.startswith("RM_IHPSG13_"):
        macros += count
    elif name.startswith("VIA"):
        vias += count
    else:
        cells += count
if macros != 10:
    failures.append(f"{macros} SRAM macros, expected 10")

# Signal vias of Metal1 to Metal5, drawn in the top cell or placed as via cells
via_layers = {"Via1": (19, 0), "Via2": (29, 0), "Via3": (49, 0), "Via4": (66, 0)}
counts = {}
for name, (number, datatype) in via_layers.items():
    index = result.find_layer(number, datatype)
    shapes = 0
    if index is not None:
        shapes += result_top.shapes(index).size()
        for instance in result_top.each_inst():
            if instance.cell.name.startswith("VIA"):
                shapes += instance.cell.shapes(index).size() * instance.size()
    counts[name] = shapes
    if shapes == 0:
        failures.append(f"no {name} shapes in the routing")

# The supply grid alone has far fewer Via1 cuts than there are cells, and
# every routed cell pin needs one
if counts["Via1"] < cells:
    failures.append(f"{counts['Via1']} Via1 cuts for {cells} cells: the signal vias are missing")

print(f"macros {macros}, cells {cells}, via instances {vias}, " + ", ".join(f"{k} {v}" for k, v in counts.items()))
if failures:
    print("\n".join(failures))
    sys.exit(f"GDS FAIL: {len(failures)} problems")

# Written under a temporary name, so the format is given
save = db.SaveLayoutOptions()
save.format = "GDS2"
result.write(stream, save)
print(f"GDS PASS: {stream}")
