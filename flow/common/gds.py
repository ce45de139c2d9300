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

# Fill each hardened block's cell from its own GDS. Cells that the kit
# holds stay the kit's; the block's vias keep cells of their own, renamed
# where the level has another via of that name.
def same_shapes(cell_a, cell_b):
    for index in cell_b.layout().layer_indexes():
        info = cell_b.layout().get_info(index)
        other = cell_a.layout().find_layer(info)
        shapes_b = pya.Region(cell_b.begin_shapes_rec(index))
        shapes_a = pya.Region(cell_a.begin_shapes_rec(other)) if other is not None else pya.Region()
        if not (shapes_a ^ shapes_b).is_empty():
            return False
    return cell_a.bbox() == cell_b.bbox()

for block_gds in os.environ.get("FLOW_BLOCK_GDS", "").split():
    block = pya.Layout()
    block.read(block_gds)
    block_top = block.top_cell()
    target = layout.cell(block_top.name)
    if target is None or block.dbu != layout.dbu:
        sys.exit(f"gds: {block_gds} does not fit a cell of {design}")
    layers = pya.LayerMapping()
    layers.create_full(layout, block)
    cells = {block_top.cell_index(): target}
    filled = [block_top.cell_index()]
    for index in block_top.called_cells():
        cell = block.cell(index)
        existing = layout.cell(cell.name)
        if existing is not None and (not cell.name.startswith("VIA_") or same_shapes(existing, cell)):
            cells[index] = existing
            continue
        name = cell.name if existing is None else f"{block_top.name}_{cell.name}"
        cells[index] = layout.create_cell(name)
        filled.append(index)
    for index in filled:
        source = block.cell(index)
        cells[index].copy_shapes(source, layers)
        for instance in source.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = cells[array.cell_index].cell_index()
            cells[index].insert(array)
    print(f"gds: {block_top.name} from {block_gds}, {len(filled)} cells of its own")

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
