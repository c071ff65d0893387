# ------------------------------------------------------------------------------
# gds_pins.py  Block pins on the drawn metal of the final GDS
# ------------------------------------------------------------------------------

# KLayout's DRC reads drawn metal (datatype 0) and never pin shapes
# (datatype 2), so a pin that lies on its pin datatype alone leaves a gap at
# the edge, where the top's wire stops. Every pin shape of the top cell that
# the drawn metal does not cover is copied onto it.
#
# klayout -b -r gds_pins.py -rd input=IN.gds -rd output=OUT.gds

import klayout.db as db

METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
DRAWN, PIN = 0, 2

layout = db.Layout()
layout.read(input)
top = layout.top_cell()

copied = 0
for name, number in METALS.items():
    pins = db.Region(top.shapes(layout.layer(number, PIN)))
    drawn = db.Region(top.begin_shapes_rec(layout.layer(number, DRAWN)))
    missing = pins - drawn
    if not missing.is_empty():
        top.shapes(layout.layer(number, DRAWN)).insert(missing)
        copied += missing.count()
    print(f"{name}: {pins.count()} pin shapes, {missing.count()} not on drawn metal")

layout.write(output)
print(f"gds_pins: {copied} shapes copied onto drawn metal, {output} written")
