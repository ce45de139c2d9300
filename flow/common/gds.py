# GDS of a routed level

import os
import re
import sys

import pya

design = os.environ["FLOW_DESIGN"]
def_file = os.environ["FLOW_DEF"]
out_file = os.environ["FLOW_GDS"]
lef_files = os.environ["FLOW_LEFS"].split()
cell_gds = os.environ["FLOW_CELL_GDS"].split()
allow_empty = re.compile(os.environ["FLOW_ALLOW_EMPTY"])

# Read the DEF with the kit's layer map, naming every LEF by its full path,
# since the technology file's own paths count from the DEF's folder
tech = pya.Technology()
tech.load(os.environ["FLOW_LYT"])
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
print(f"gds: read {def_file}, {top.child_instances()} instances in {design}")

# Empty the cells that the DEF reader drew from their LEF, keeping the vias,
# and read the cells' own layouts in their place
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in cell_gds:
    print(f"gds: cells from {gds}")
    layout.read(gds)

# Copy the design alone, which leaves out the cells that it does not use
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)

# Fail on a cell without a layout, unless it may be empty
faults = 0
for cell in merged.each_cell():
    if cell.name == design or not cell.is_empty():
        continue
    if allow_empty.fullmatch(cell.name):
        print(f"gds: {cell.name} has no layout and stays empty, as allowed")
    else:
        print(f"gds: {cell.name} has no layout")
        faults += 1
if faults:
    sys.exit(f"gds: {faults} cells have no layout")

merged.write(out_file)
print(f"gds: wrote {out_file}")
