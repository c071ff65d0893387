# ------------------------------------------------------------------------------
# gds_layer_changes.py  Layers that differ between two GDS files
# ------------------------------------------------------------------------------

# Run by KLayout in batch mode: klayout -b -r gds_layer_changes.py
#   -rd start=START.gds -rd result=RESULT.gds -rd layers=KIT.lyp
# The cells' own layouts carry the base layers, so the placed cells are
# compared by name and transformation, and the shapes drawn in the top cell
# (wires, pins and labels) layer by layer. It fails when a base layer differs.

import re
import sys

import pya

# Layers drawn by the router and the pins: everything else is a base layer
ROUTING_LAYERS = re.compile(r"^(Metal[1-5]|Via[1-4]|TopMetal[12]|TopVia[12])\.")


def fail(message):
    print(f"gds_layer_changes: FAIL, {message}")
    sys.exit(1)


def layer_names(path):
    names = {}
    text = open(path).read()
    for name, source in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+/\d+)", text):
        names[source] = name
    if not names:
        fail(f"no layer names in {path}")
    return names


def load(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def placements(layout, top):
    found = {}
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index).name
        key = (cell, str(instance.cplx_trans), instance.na, instance.nb)
        found[key] = found.get(key, 0) + 1
    return found


def cell_layers(layout, name):
    cell = layout.cell(name)
    layers = set()
    for index in layout.layer_indexes():
        if not cell.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            layers.add(f"{info.layer}/{info.datatype}")
    return layers


names = layer_names(layers)
start_layout, start_top = load(start)
result_layout, result_top = load(result)

# Placed cells
start_cells = placements(start_layout, start_top)
result_cells = placements(result_layout, result_top)
added = {key: count for key, count in result_cells.items() if count > start_cells.get(key, 0)}
removed = {key: count for key, count in start_cells.items() if count > result_cells.get(key, 0)}
changed_layers = {}
for key in added:
    for source in cell_layers(result_layout, key[0]):
        changed_layers.setdefault(source, set()).add("placed cell")
for key in removed:
    for source in cell_layers(start_layout, key[0]):
        changed_layers.setdefault(source, set()).add("placed cell")
print(f"placed cells: {sum(start_cells.values())} in the start, {sum(result_cells.values())} in the result, "
      f"{sum(added.values())} added, {sum(removed.values())} removed (vias and cells)")

# Shapes drawn in the top cell
sources = set()
for layout in (start_layout, result_layout):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        sources.add((info.layer, info.datatype))
for layer, datatype in sorted(sources):
    start_index = start_layout.find_layer(layer, datatype)
    result_index = result_layout.find_layer(layer, datatype)
    start_region = pya.Region() if start_index is None else pya.Region(start_top.shapes(start_index))
    result_region = pya.Region() if result_index is None else pya.Region(result_top.shapes(result_index))
    start_texts = 0 if start_index is None else start_top.shapes(start_index).size()
    result_texts = 0 if result_index is None else result_top.shapes(result_index).size()
    difference = start_region ^ result_region
    if not difference.is_empty() or start_texts != result_texts:
        changed_layers.setdefault(f"{layer}/{datatype}", set()).add(
            f"top-cell shapes, {difference.area() / 1e6:.2f} um2 differ")

base = []
for source in sorted(changed_layers, key=lambda item: tuple(int(part) for part in item.split("/"))):
    name = names.get(source, "unnamed")
    kind = "metal" if ROUTING_LAYERS.match(name) else "BASE"
    if kind == "BASE":
        base.append(name)
    print(f"layer {name:<20} {source:<7} {kind:<5} {'; '.join(sorted(changed_layers[source]))}")
if not changed_layers:
    print("layers: none differ")
if base:
    fail(f"base layers differ: {', '.join(base)}")
print(f"base layers unchanged; {len(changed_layers)} metal and via layers differ")
