# -----------------------------------------------------------------------------
# eco_picture.py  Layout picture with spares and ECO nets marked
# -----------------------------------------------------------------------------

import fnmatch
import os
import re
import sys

try:
    import pya as db
    import pya as lay
except ImportError:
    import klayout.db as db
    import klayout.lay as lay


def fail(message):
    print(f"eco_picture: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# Joins boxes that lie within reach of each other into one box per cluster
def clusters(boxes, reach):
    groups = list(boxes)
    changed = True
    while changed:
        changed = False
        joined = []
        for box in groups:
            for index, group in enumerate(joined):
                if group.enlarged(reach, reach).overlaps(box):
                    joined[index] = group + box
                    changed = True
                    break
            else:
                joined.append(box)
        groups = joined
    return groups


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

for variable in ("PICTURE_DEF", "PICTURE_LEFS", "PICTURE_OUT", "PICTURE_MARK", "PICTURE_NETS"):
    if not os.environ.get(variable):
        fail(f"{variable} is not set")
def_path = os.environ["PICTURE_DEF"]
lef_paths = os.environ["PICTURE_LEFS"].split()
out_path = os.environ["PICTURE_OUT"]
extra_names = set(plain(name) for name in os.environ["PICTURE_MARK"].split())

# PICTURE_PATTERNS=1 reads PICTURE_MARK as name patterns, each of which must
# match, and the labels name what is marked
patterns = os.environ.get("PICTURE_PATTERNS") == "1"
mark_label = os.environ.get("PICTURE_MARK_LABEL", "spares used")
nets_label = os.environ.get("PICTURE_NETS_LABEL", "rerouted nets")
net_names = set(plain(name) for name in os.environ["PICTURE_NETS"].split())

# PICTURE_BOX="X0 Y0 X1 Y1" (um) draws a region's outline, named by
# PICTURE_BOX_LABEL
region_box = None
if os.environ.get("PICTURE_BOX"):
    try:
        region_box = db.DBox(*[float(value) for value in os.environ["PICTURE_BOX"].split()])
    except (TypeError, ValueError):
        fail(f"PICTURE_BOX '{os.environ['PICTURE_BOX']}' is not four numbers")
    if region_box.empty() or region_box.width() <= 0 or region_box.height() <= 0:
        fail(f"PICTURE_BOX '{os.environ['PICTURE_BOX']}' is no box")
box_label = os.environ.get("PICTURE_BOX_LABEL", "region")

for path in [def_path] + lef_paths:
    if not os.path.isfile(path):
        fail(f"no file {path}")

# Placement only, so the reader skips the wires
options = db.LoadLayoutOptions()
options.warn_level = 0
config = options.lefdef_config
config.lef_files = lef_paths
config.read_lef_with_def = False
config.instance_property_name = "name"
for switch in ("produce_routing", "produce_special_routing", "produce_via_geometry",
               "produce_pins", "produce_lef_pins", "produce_obstructions",
               "produce_blockages", "produce_placement_blockages", "produce_regions",
               "produce_labels", "produce_lef_labels", "produce_fills"):
    setattr(config, switch, False)
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
options.lefdef_config = config

layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()
outline = layout.find_layer(db.LayerInfo("OUTLINE"))
if outline is None:
    fail(f"no outline layer read from {def_path}")
die = top.dbbox_per_layer(outline)


# The wires of the marked nets, as centre lines from the DEF's NETS section
def net_routes(path, names):
    routes = {}
    inside = False
    current = None
    dbu = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                dbu = 1.0 / float(words[3])
            if not inside:
                inside = words[0] == "NETS"
                continue
            if dbu is None:
                fail(f"{path} has no UNITS before its NETS")
            if words[:2] == ["END", "NETS"]:
                break
            if words[0] == "-":
                current = plain(words[1]) if plain(words[1]) in names else None
            if current is None:
                continue
            if "ROUTED" not in words and words[0] != "NEW":
                continue
            points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", line)
            if len(points) < 2:
                continue
            x, y = float(points[0][0]), float(points[0][1])
            for px, py in points[1:]:
                nx = x if px == "*" else float(px)
                ny = y if py == "*" else float(py)
                routes.setdefault(current, []).append(
                    db.DPath([db.DPoint(x * dbu, y * dbu), db.DPoint(nx * dbu, ny * dbu)], 0.0))
                x, y = nx, ny
    return routes


routes = net_routes(def_path, net_names)

# -----------------------------------------------------------------------------
# Cells by class
# -----------------------------------------------------------------------------

# The reader leaves the library cells empty, so each footprint is taken from
# the macro's SIZE in the LEF files
sizes = {}
for path in lef_paths:
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None

cells, macros, spares, changed = [], [], [], []
found = set()
for instance in top.each_inst():
    name = plain(str(instance.property("name") or ""))
    master = instance.cell.name
    if master.startswith(("sg13g2_fill", "sg13g2_decap")) or master not in sizes:
        continue
    box = db.DBox(0.0, 0.0, *sizes[master]).transformed(instance.dcplx_trans)
    matched = [pattern for pattern in extra_names if fnmatch.fnmatchcase(name, pattern)] \
        if patterns else ([name] if name in extra_names else [])
    if matched:
        changed.append(box)
        found.update(matched)
    elif name.startswith("spare_"):
        spares.append(box)
    elif box.width() > 50.0 and box.height() > 50.0:
        macros.append(box)
    else:
        cells.append(box)

missing = sorted(extra_names - found)
if missing:
    print(f"eco_picture: {len(missing)} names of PICTURE_MARK not in the layout: {' '.join(missing[:10])}")
if missing or not changed:
    fail("the cells to mark are not all in the layout")
unrouted = sorted(name for name in net_names if name not in routes)
print(f"eco_picture: {len(routes)} of {len(net_names)} nets have wires; without: {' '.join(unrouted[:10])}")

# -----------------------------------------------------------------------------
# Picture layout
# -----------------------------------------------------------------------------

# The marks are drawn as shapes of their own layers, and every cell is
# replaced by its box. At 800 pixels a standard cell is a pixel or two wide,
# so each group of marked cells also gets a ring with a margin of 12 um.
width_px = 800
scale = die.width() / width_px
height_px = int(round(die.height() / scale))
reach = 15.0
margin = 12.0

picture = db.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell("picture")
layers = {}
for number, key in enumerate(("die", "cells", "macros", "spares", "changed",
                              "spare_rings", "changed_rings", "nets", "legend", "box")):
    layers[key] = picture.layer(db.LayerInfo(number + 1, 0, key))

canvas.shapes(layers["die"]).insert(die)
for key, boxes in (("cells", cells), ("macros", macros), ("spares", spares), ("changed", changed)):
    for box in boxes:
        canvas.shapes(layers[key]).insert(box)

length = 0.0
for paths in routes.values():
    for path in paths:
        length += path.length()
        canvas.shapes(layers["nets"]).insert(db.DPath(list(path.each_point()), 2.5 * scale))

rings = {"spare_rings": clusters(spares, reach), "changed_rings": clusters(changed, reach)}
for key, groups in rings.items():
    for group in groups:
        ring = db.DPolygon(group.enlarged(margin, margin))
        hole = group.enlarged(margin - 2.0 * scale, margin - 2.0 * scale)
        ring.insert_hole(hole)
        canvas.shapes(layers[key]).insert(ring)

# Legend in the top right corner, which is the notch of the L
step = 18.0 * scale
x = die.right - 330.0 * scale
y = die.top - step
entries = [
    ("spare_rings", "spares", f"unused spares: {len(spares)} in {len(rings['spare_rings'])} clusters"),
    ("changed_rings", "changed", f"{mark_label}: {len(changed)} in {len(rings['changed_rings'])} groups"),
]
if net_names:
    entries.append(("nets", "nets", f"{nets_label}: {len(routes)}, {length / 1000.0:.2f} mm"))
if region_box is not None:
    frame = db.DPolygon(region_box)
    frame.insert_hole(region_box.enlarged(-2.0 * scale, -2.0 * scale))
    canvas.shapes(layers["box"]).insert(frame)
    entries.append(("box", "box", f"{box_label}"))
for ring_key, fill_key, text in entries:
    swatch = db.DBox(x, y - 5.0 * scale, x + 10.0 * scale, y + 5.0 * scale)
    canvas.shapes(layers[fill_key]).insert(swatch)
    canvas.shapes(layers[ring_key]).insert(swatch)
    canvas.shapes(layers["legend"]).insert(db.DText(text, x + 16.0 * scale, y))
    y -= step

# -----------------------------------------------------------------------------
# Drawing
# -----------------------------------------------------------------------------

styles = {
    "die":           ("#808080", None,      1),
    "cells":         ("#7a7a7a", "#7a7a7a", 0),
    "macros":        ("#5fa05f", "#2e5a2e", 1),
    "spares":        ("#ffd400", "#ffd400", 0),
    "changed":       ("#ff3cff", "#ff3cff", 0),
    "spare_rings":   ("#ffd400", "#ffd400", 0),
    "changed_rings": ("#ff3cff", "#ff3cff", 0),
    "nets":          ("#00e5ff", "#00e5ff", 0),
    "legend":        ("#ffffff", None,      1),
    "box":           ("#ff8c00", "#ff8c00", 0),
}

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#ffffff")
view.set_config("default-text-size", str(10.0 * scale))
view.show_layout(picture, False)
view.clear_layers()
for key, (frame, fill, width) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(layers).index(key) + 1}/0"
    properties.frame_color = int(frame[1:], 16)
    if fill is None:
        properties.dither_pattern = 1
    else:
        properties.fill_color = int(fill[1:], 16)
        properties.dither_pattern = 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(die)
view.save_image_with_options(out_path, width_px, height_px, 0, 0, 0, die, False)

if not os.path.isfile(out_path):
    fail(f"no picture written to {out_path}")
print(f"eco_picture: {len(spares)} unused spares in {len(rings['spare_rings'])} clusters, "
      f"{len(changed)} used spares in {len(rings['changed_rings'])} groups, {len(routes)} nets "
      f"of {length / 1000.0:.2f} mm, {out_path}")
