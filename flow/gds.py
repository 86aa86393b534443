"""Stream the final DEF to GDS with the cells' and SRAMs' layouts merged in (KLayout)."""

import os
import re
import sys

import pya

# Variables from klayout -rd
def_path = globals()["def_file"]
gds_path = globals()["out_file"]
# The reader takes relative LEF paths from the DEF's folder, so they are made absolute here.
lef_paths = [os.path.abspath(path) for path in globals()["lef_files"].split()]
layout_paths = globals()["layout_files"].split()
layer_map = globals()["map_file"]
top_name = globals()["top"]

# DEF with cell references only; their layouts come from the GDS files
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = layer_map
lefdef.read_lef_with_def = False
missing = [path for path in lef_paths if not os.path.isfile(path)]
if missing:
    print(f"gds: no LEF {missing}", file=sys.stderr)
    sys.exit(1)
lefdef.lef_files = lef_paths
lefdef.macro_resolution_mode = 2
lefdef.instance_property_name = "name"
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

# Macro places
# A macro that the reader finds in no LEF gets an empty outline, and a flipped one then
# lands a macro height off its DEF box. Every block must start at its DEF location.
known = set()
blocks = set()
for path in lef_paths:
    text = open(path).read()
    for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1", text, re.M | re.S):
        known.add(name)
        if re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
            blocks.add(name)
def_text = open(def_path).read()
components = re.search(r"^COMPONENTS.*?^END COMPONENTS", def_text, re.M | re.S).group(0)
def_units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", def_text).group(1))
places = {}
for name, master, x, y in re.findall(
        r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", components, re.M):
    if master in blocks or master not in known:
        places[name] = (int(x) / def_units, int(y) / def_units)
misplaced = []
for inst in top.each_inst():
    name = inst.property("name")
    if name in places:
        box = inst.dbbox()
        x, y = places.pop(name)
        if abs(box.left - x) > 1e-3 or abs(box.bottom - y) > 1e-3:
            misplaced.append(f"{name} at ({box.left:.2f}, {box.bottom:.2f}) for ({x:.2f}, {y:.2f})")
if misplaced or places:
    print(f"gds: {len(misplaced)} macros off their DEF boxes, {misplaced[:3]}, "
          f"{len(places)} not in the layout", file=sys.stderr)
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
# No time stamps, so that the same database always gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_path, save_options)
print(f"gds: {gds_path}, {len(keep)} cells")
