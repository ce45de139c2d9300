# Abstract against the layout

import os
import re
import sys

import pya

design = os.environ["VIEWS_DESIGN"]
lef_file = os.environ["VIEWS_LEF"]
def_file = os.environ["VIEWS_DEF"]
gds_file = os.environ["VIEWS_GDS"]
layout_lefs = os.environ["VIEWS_LAYOUT_LEFS"].split()
faults = []


def fail(message):
    faults.append(message)
    print(f"FAIL lef {design}: {message}")


def microns(box, dbu):
    return f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f}) um"


def reader_options(lefs, obstructions):
    tech = pya.Technology()
    tech.load(os.environ["VIEWS_LYT"])
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.pin_property_name = "pin"
    config.produce_obstructions = obstructions
    config.produce_routing = False
    config.produce_special_routing = False
    config.produce_via_geometry = False
    options.lefdef_config = config
    return options


def layer_numbers(layout, suffix):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name.endswith(suffix):
            found[info.name[: -len(suffix)]] = (info.layer, info.datatype)
    return found


# Pin shapes by layer and name, from the reader's pin property
def named_pins(layout, cell):
    pins = {}
    for layer, (number, datatype) in layer_numbers(layout, ".PIN").items():
        index = layout.find_layer(number, datatype)
        for shape in cell.shapes(index).each():
            name = shape.property("pin")
            if name is None:
                fail(f"a pin shape on {layer} at {microns(shape.bbox(), layout.dbu)} has no name")
                continue
            pins.setdefault((layer, name), pya.Region()).insert(shape.polygon)
    return pins


def outline(layout, cell, source):
    index = layout.find_layer(235, 0)
    boxes = [shape.bbox() for shape in cell.shapes(index).each()] if index is not None else []
    if len(boxes) != 1:
        fail(f"{source} has {len(boxes)} outlines, 1 expected")
        return None
    return boxes[0]


# Read the abstract with its obstructions
print(f"views lef: {design} from {lef_file}")
lef = pya.Layout()
lef.read(lef_file, reader_options([], True))
lef_cell = lef.cell(design)
if lef_cell is None:
    sys.exit(f"FAIL lef {design}: {lef_file} holds no macro {design}")
lef_outline = outline(lef, lef_cell, "the LEF")
lef_pins = named_pins(lef, lef_cell)
pin_layers = layer_numbers(lef, ".PIN")
label_layers = layer_numbers(lef, ".LABEL")
dbu = lef.dbu

# Read the final DEF's outline and pins, without its wiring
print(f"views lef: layout from {def_file}")
layout = pya.Layout()
layout.read(def_file, reader_options(layout_lefs, False))
def_cell = layout.cell(design)
if def_cell is None:
    sys.exit(f"FAIL lef {design}: {def_file} holds no design {design}")
def_outline = outline(layout, def_cell, "the DEF")
def_pins = named_pins(layout, def_cell)

# Read the GDS, whose pins carry their names as labels
print(f"views lef: layout from {gds_file}")
gds = pya.Layout()
gds.read(gds_file)
tops = [cell.name for cell in gds.top_cells()]
if tops != [design]:
    sys.exit(f"FAIL lef {design}: {gds_file} has the top cells {tops}, {design} expected")
gds_cell = gds.top_cell()
gds_outline = outline(gds, gds_cell, "the GDS")
if abs(gds.dbu - dbu) > 1e-12 or abs(layout.dbu - dbu) > 1e-12:
    sys.exit(f"FAIL lef {design}: database units differ, LEF {dbu}, DEF {layout.dbu}, GDS {gds.dbu}")

# Compare the outlines, and keep the GDS within its own
for source, box in (("DEF", def_outline), ("GDS", gds_outline)):
    if lef_outline is not None and box is not None and box != lef_outline:
        fail(f"outline {microns(lef_outline, dbu)} in the LEF, {microns(box, dbu)} in the {source}")
if gds_outline is not None and not gds_cell.bbox().inside(gds_outline):
    fail(f"the GDS reaches {microns(gds_cell.bbox(), dbu)}, outside its outline")
if lef_outline is not None:
    print(f"views lef: outline {microns(lef_outline, dbu)} in the LEF, "
          f"{microns(def_outline, dbu) if def_outline else 'none'} in the DEF, "
          f"{microns(gds_outline, dbu) if gds_outline else 'none'} in the GDS")


# Compare every pin's shapes by name with the DEF
def compare_pins(reference, other, source):
    differ = 0
    for key in sorted(set(reference) | set(other)):
        layer, name = key
        if key not in other:
            fail(f"pin {name} on {layer} is missing in the {source}")
        elif key not in reference:
            fail(f"pin {name} on {layer} of the {source} is missing in the LEF")
        elif not (reference[key] ^ other[key]).is_empty():
            differ += 1
            if differ <= 10:
                fail(f"pin {name} on {layer}: {microns(reference[key].bbox(), dbu)} in the LEF, "
                     f"{microns(other[key].bbox(), dbu)} in the {source}")
    if differ > 10:
        fail(f"{differ - 10} more pins differ from the {source}")


compare_pins(lef_pins, def_pins, "DEF")

# Compare the GDS pin shapes layer by layer, then find each label on a
# shape of its own pin in the LEF
gds_labels = 0
for layer, (number, datatype) in sorted(pin_layers.items()):
    lef_region = pya.Region()
    for (pin_layer, name), region in lef_pins.items():
        if pin_layer == layer:
            lef_region += region
    index = gds.find_layer(number, datatype)
    gds_region = pya.Region(gds_cell.shapes(index)) if index is not None else pya.Region()
    if not (lef_region ^ gds_region).is_empty():
        fail(f"pin shapes on {layer} differ: {lef_region.count()} in the LEF, {gds_region.count()} in the GDS, "
             f"{(lef_region ^ gds_region).merged().count()} places apart")
    label_index = gds.find_layer(*label_layers[layer]) if layer in label_layers else None
    labelled = set()
    if label_index is not None:
        for shape in gds_cell.shapes(label_index).each():
            if not shape.is_text():
                continue
            gds_labels += 1
            name = shape.text_string
            position = pya.Region(pya.Box(shape.text_pos, shape.text_pos).enlarged(1))
            region = lef_pins.get((layer, name))
            if region is None or position.not_interacting(region).count() > 0:
                fail(f"label {name} on {layer} of the GDS lies at ({shape.text_pos.x * dbu:.3f}, "
                     f"{shape.text_pos.y * dbu:.3f}) um, on no shape of that pin in the LEF")
            labelled.add(name)
    for pin_layer, name in lef_pins:
        if pin_layer == layer and name not in labelled:
            fail(f"pin {name} on {layer} has no label in the GDS")

# Check that the abstract blocks every metal layer that the GDS uses,
# taking the metals' GDS numbers from the kit's layer map
with open(os.environ["VIEWS_LYT"]) as technology:
    metals = {name: (int(number), int(datatype))
              for name, number, datatype in re.findall(r"'(M\d+) : (\d+)/(\d+)'", technology.read())}
if not metals:
    sys.exit(f"FAIL lef {design}: no metal layers in {os.environ['VIEWS_LYT']}")
obstruction_layers = layer_numbers(lef, ".OBS")
used_layers = []
open_layers = []
for layer, (number, datatype) in sorted(metals.items()):
    index = gds.find_layer(number, datatype)
    if index is None or gds_cell.bbox(index).empty():
        continue
    used_layers.append(layer)
    used = pya.Region(gds_cell.bbox(index))
    blocked = pya.Region()
    if layer in obstruction_layers:
        blocked.insert(lef_cell.shapes(lef.find_layer(*obstruction_layers[layer])))
    for (pin_layer, name), region in lef_pins.items():
        if pin_layer == layer:
            blocked += region
    if not (used - blocked).is_empty():
        open_layers.append(layer)
if open_layers:
    fail(f"the LEF leaves layers open where the GDS has shapes: {', '.join(open_layers)}")

names = {name for layer, name in lef_pins}
print(f"views lef: {len(names)} pins with {len(lef_pins)} layer shapes in the LEF, {len(def_pins)} in the DEF, "
      f"{gds_labels} labels in the GDS; metal in the GDS on {', '.join(used_layers)}")
if faults:
    print(f"FAIL lef {design}: {len(faults)} faults")
    sys.exit(1)
print(f"PASS lef {design}: outline and pins equal in the LEF, the DEF and the GDS")
