import sys

import klayout.db as db

if len(sys.argv) != 3:
    sys.exit("usage: damage.py GDS OUT")
source, target = sys.argv[1:]

layout = db.Layout()
layout.read(source)
top = layout.top_cell()


def um(value):
    return int(round(value / layout.dbu))


def flat(layer, box):
    shapes = db.RecursiveShapeIterator(layout, top, layer, box, False)
    return db.Region(shapes) & db.Region(box)


def damage(label, layer, box, change):
    before = flat(layer, box)
    change()
    if (flat(layer, box) ^ before).is_empty():
        sys.exit(f"the {label} damage leaves the flattened layer as it was")
    print(f"{label}: {box.to_dtype(layout.dbu)} um")


# ACTIV
# A 2 um square goes where no Activ lies, since one over existing Activ would
# not change the mask.
activ = layout.layer(1, 0)
die = top.bbox()
spot = None
for step in range(1, 200):
    x = die.center().x + step * um(7.3)
    y = die.center().y + step * um(5.1)
    box = db.Box(x, y, x + um(2.0), y + um(2.0))
    if flat(activ, box.enlarged(um(1.0), um(1.0))).is_empty():
        spot = box
        break
if spot is None:
    sys.exit("no free place for the Activ square")
damage("Activ square added", activ, spot, lambda: top.shapes(activ).insert(spot))

# TOPMETAL2
# The first grid stripe of the top cell moves up by 20 um. Each stripe is
# written both as a path and as a box, so taking one of them out would leave
# the mask as it was.
top_metal2 = layout.find_layer(134, 0)
shape = next(iter(top.shapes(top_metal2).each()), None) if top_metal2 is not None else None
if shape is None:
    sys.exit("no TopMetal2 shape in the top cell")
moved = shape.bbox().enlarged(0, um(20.0))
damage("TopMetal2 stripe moved", top_metal2, moved, lambda: shape.transform(db.Trans(db.Vector(0, um(20.0)))))

# METAL3
# The first wire of the top cell moves up by 0.48 um, the Metal3 pitch.
metal3 = layout.find_layer(30, 0)
shape = next(iter(top.shapes(metal3).each()), None) if metal3 is not None else None
if shape is None:
    sys.exit("no Metal3 shape in the top cell")
moved = shape.bbox().enlarged(0, um(0.48))
damage("Metal3 wire moved", metal3, moved, lambda: shape.transform(db.Trans(db.Vector(0, um(0.48)))))

layout.write(target)
