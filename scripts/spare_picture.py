import argparse
import os
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--width", type=int, default=600)
arguments = parser.parse_args()

# MASTER SIZES
sizes = {}
for lef in arguments.lef:
    macro = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))

# PLACED CELLS
# Macros, pads and spare cells, in um; the rest of the DEF is not read.
unit = None
die = None
core_cells = []
in_components = False
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
for line in open(arguments.def_file):
    if line.startswith("UNITS DISTANCE MICRONS"):
        unit = float(line.split()[3])
    elif line.startswith("DIEAREA"):
        numbers = [float(value) for value in re.findall(r"-?\d+", line)]
        die = numbers[:2] + numbers[-2:]
    elif line.startswith("COMPONENTS"):
        in_components = True
    elif line.startswith("END COMPONENTS"):
        break
    elif in_components:
        match = component.match(line)
        if match:
            name, master, x, y, orient = match.groups()
            if master.startswith(("RM_IHPSG13", "sg13g2_IOPad")) or name.startswith("spare_"):
                core_cells.append((name, master, float(x) / unit, float(y) / unit, orient))
if unit is None or die is None or not core_cells:
    raise SystemExit("no units, die area or cells in %s" % arguments.def_file)
spares = [cell for cell in core_cells if cell[0].startswith("spare_")]
if not spares:
    raise SystemExit("no spare cells in %s" % arguments.def_file)

# SHAPES
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("spares")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(["die", "macro", "pad", "spare"], 1)}
top.shapes(layers["die"]).insert(db.DBox(die[0] / unit, die[1] / unit, die[2] / unit, die[3] / unit))
for name, master, x, y, orient in core_cells:
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    if name.startswith("spare_"):
        # Each spare is drawn 8 um wide so that a cluster shows at this scale.
        box = db.DBox(x - 4, y - 4, x + width + 4, y + height + 4)
        top.shapes(layers["spare"]).insert(box)
    elif master.startswith("RM_IHPSG13"):
        top.shapes(layers["macro"]).insert(db.DBox(x, y, x + width, y + height))
    else:
        top.shapes(layers["pad"]).insert(db.DBox(x, y, x + width, y + height))

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
colours = {"die": 0x808080, "macro": 0x4060c0, "pad": 0xa0a0a0, "spare": 0xe02020}
for kind, layer in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0@1" % (list(layers).index(kind) + 1)
    properties.frame_color = colours[kind]
    properties.fill_color = 0xffffff if kind == "die" else colours[kind]
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
height = int(arguments.width * (die[3] - die[1]) / (die[2] - die[0]))
view.save_image(arguments.output, arguments.width, height)
print("Wrote %s: %d spare cells in %d clusters" % (arguments.output, len(spares),
      len({name.split("_")[1] for name, *rest in spares})))
