# Masks that differ between two GDS files of the block, layer by layer
#
# klayout -zz -r flow/mask_list.py -rd old=OLD.gds -rd new=NEW.gds [-rd allowed=Metal1,...]
#
# A layer differs where a cell's own shapes differ, where the top cell places other cells or
# places them elsewhere, or where the top cell's own shapes or labels differ. Names come from
# the kit's layer properties. The run fails when a layer outside the allowed list differs.

import os
import re
import sys

import pya

properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
allowed = set(globals().get("allowed", "Metal1,Metal2,Metal3,Metal4,Metal5,Via1,Via2,Via3,Via4").split(","))

# GDS layer and datatype to the mask's name, which is the part before the purpose
names = {}
text = open(properties).read()
for entry in re.findall(r"<properties>(.*?)</properties>", text, re.S):
    name = re.search(r"<name>([^<]*)</name>", entry)
    source = re.search(r"<source>(\d+)/(\d+)", entry)
    if name and source:
        names[(int(source.group(1)), int(source.group(2)))] = name.group(1).split(".")[0]


def load(path):
    layout = pya.Layout()
    layout.read(path)
    return layout


def layer_map(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def region(cell, index):
    shapes = pya.Region(cell.shapes(index))
    shapes.merge()
    return shapes


def labels(cell, index):
    found = set()
    for shape in cell.shapes(index).each():
        if shape.is_text():
            found.add((shape.text_string, str(shape.text_trans)))
    return found


old = load(globals()["old"])
new = load(globals()["new"])
old_layers = layer_map(old)
new_layers = layer_map(new)
keys = sorted(set(old_layers) | set(new_layers))
changed = {}


def mark(key, reason):
    changed.setdefault(key, []).append(reason)


# Layers that a cell holds, below it included
def layers_below(layout, cell, lookup, memo):
    if cell.cell_index() in memo:
        return memo[cell.cell_index()]
    found = {key for key, index in lookup.items() if not cell.shapes(index).is_empty()}
    for child in cell.each_child_cell():
        found |= layers_below(layout, layout.cell(child), lookup, memo)
    memo[cell.cell_index()] = found
    return found


# Cells other than the top, by name
old_top = old.top_cell()
new_top = new.top_cell()
old_cells = {old.cell(index).name: old.cell(index) for index in range(old.cells()) if index != old_top.cell_index()}
new_cells = {new.cell(index).name: new.cell(index) for index in range(new.cells()) if index != new_top.cell_index()}
old_memo = {}
new_memo = {}
for name in sorted(set(old_cells) | set(new_cells)):
    if name not in old_cells or name not in new_cells:
        for key in layers_below(old if name in old_cells else new, (old_cells if name in old_cells else new_cells)[name],
                                old_layers if name in old_cells else new_layers, old_memo if name in old_cells else new_memo):
            mark(key, f"cell {name} only in one file")
        continue
    for key in keys:
        if key not in old_layers or key not in new_layers:
            continue
        if not (region(old_cells[name], old_layers[key]) ^ region(new_cells[name], new_layers[key])).is_empty():
            mark(key, f"cell {name}")


# Placements in the top cell
def placements(layout, top):
    found = {}
    for instance in top.each_inst():
        found.setdefault((layout.cell(instance.cell_index).name, str(instance.cplx_trans)), 0)
        found[(layout.cell(instance.cell_index).name, str(instance.cplx_trans))] += 1
    return found


old_places = placements(old, old_top)
new_places = placements(new, new_top)
moved = {place for place in set(old_places) | set(new_places) if old_places.get(place) != new_places.get(place)}
for cell_name, trans in sorted(moved):
    owner = old_cells.get(cell_name) or new_cells.get(cell_name)
    lookup = old_layers if cell_name in old_cells else new_layers
    for key in layers_below(old if cell_name in old_cells else new, owner, lookup, old_memo if cell_name in old_cells else new_memo):
        mark(key, f"placement of {cell_name} at {trans}")

# The top cell's own shapes and labels
areas = {}
for key in keys:
    old_shapes = region(old_top, old_layers[key]) if key in old_layers else pya.Region()
    new_shapes = region(new_top, new_layers[key]) if key in new_layers else pya.Region()
    difference = old_shapes ^ new_shapes
    if not difference.is_empty():
        areas[key] = difference.area() * new.dbu * new.dbu
        mark(key, "top cell shapes")
    old_labels = labels(old_top, old_layers[key]) if key in old_layers else set()
    new_labels = labels(new_top, new_layers[key]) if key in new_layers else set()
    if old_labels != new_labels:
        mark(key, "top cell labels")

# Table by mask
masks = {}
for key in keys:
    masks.setdefault(names.get(key, f"{key[0]}/{key[1]}"), []).append(key)
print(f"{'Mask':<14} {'GDS layers':<28} {'Result':<8} Detail")
failed = []
for mask in sorted(masks, key=lambda name: min(masks[name])):
    members = masks[mask]
    differing = [key for key in members if key in changed]
    listed = " ".join(f"{layer}/{datatype}" for layer, datatype in members)
    if differing:
        reasons = sorted({reason for key in differing for reason in changed[key]})
        area = sum(areas.get(key, 0.0) for key in differing)
        detail = f"{len(reasons)} causes, such as {reasons[0]}; XOR area of the top cell {area:.2f} um2"
        print(f"{mask:<14} {listed:<28} {'changed':<8} {detail}")
        if mask not in allowed:
            failed.append(mask)
    else:
        print(f"{mask:<14} {listed:<28} {'equal':<8}")
print(f"{len(moved)} placements differ")
if failed:
    print(f"FAIL masks outside {', '.join(sorted(allowed))} differ: {', '.join(failed)}")
    sys.exit(1)
print(f"PASS only masks among {', '.join(sorted(allowed))} differ")
