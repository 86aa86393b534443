"""Stream the final DEF to GDS with the cells' and SRAMs' layouts merged in (KLayout)."""

import sys

import pya

# Variables from klayout -rd
def_path = globals()["def_file"]
gds_path = globals()["out_file"]
lef_paths = globals()["lef_files"].split()
layout_paths = globals()["layout_files"].split()
layer_map = globals()["map_file"]
top_name = globals()["top"]

# DEF with cell references only; their layouts come from the GDS files
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = layer_map
lefdef.read_lef_with_def = False
lefdef.lef_files = lef_paths
lefdef.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_path, options)
top = layout.cell(top_name)
if top is None:
    print(f"gds: no cell {top_name} in {def_path}", file=sys.stderr)
    sys.exit(1)

# Cell and macro layouts
used = {layout.cell(index).name for index in top.each_child_cell()}
for path in layout_paths:
    layout.read(path)
empty = sorted(name for name in used if layout.cell(name).is_empty())
if empty:
    print(f"gds: no layout for {len(empty)} cells, for example {empty[:5]}", file=sys.stderr)
    sys.exit(1)

# Pins also on the drawing datatype, which the DRC deck reads
for metal in range(67, 73):
    pin_layer = layout.find_layer(metal, 16)
    if pin_layer is not None:
        top.shapes(layout.layer(metal, 20)).insert(top.shapes(pin_layer))

# Only the top cell's tree goes out
keep = set(top.called_cells()) | {top.cell_index()}
for cell in list(layout.each_cell()):
    if cell.cell_index() not in keep and cell.parent_cells() == 0:
        cell.prune_cell()
layout.write(gds_path)
print(f"gds: {gds_path}, {len(keep)} cells")
