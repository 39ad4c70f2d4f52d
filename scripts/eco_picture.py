import argparse
import csv
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--base-def")
parser.add_argument("--patch", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--width", type=int, default=800)
arguments = parser.parse_args()

# PATCH LIST
used_spares = {}
moved_loads = {}
patch_nets = set()
with open(arguments.patch, newline="") as stream:
    for row in csv.DictReader(stream):
        instance = row["instance"]
        patch_nets.update(net for net in (row["from_net"], row["to_net"]) if net)
        if instance.startswith("spare_"):
            if row["function"] or instance not in used_spares:
                used_spares[instance] = row["function"]
        else:
            moved_loads.setdefault(instance, []).append((row["pin"], row["from_net"], row["to_net"]))
if not used_spares:
    raise SystemExit("FAIL eco picture: no spare cells in %s" % arguments.patch)

# Tie nets only run between neighbouring spares of a cluster. They are left
# out because they would cover the used cells.
drawn_nets = {net for net in patch_nets if not re.match(r"spare_\d+_tie_\d+$", net)}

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


# DEF READER
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_routing(text, unit):
    tokens = text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
    wires = []
    vias = []
    starts = [index + 1 for index, token in enumerate(tokens[1:], 1)
              if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD") and tokens[index - 1] == "+"]
    if not starts:
        return wires, vias

    pieces = [[]]
    for token in tokens[starts[0]:]:
        if token in ("+", ";"):
            break
        if token == "NEW":
            pieces.append([])
        else:
            pieces[-1].append(token)

    # Points, vias and patches
    for piece in pieces:
        layer = piece[0]
        points = []
        position = 1
        while position < len(piece):
            token = piece[position]
            if token == "(":
                close = piece.index(")", position)
                values = piece[position + 1:close]
                x = points[-1][0] if values[0] == "*" else float(values[0]) / unit
                y = points[-1][1] if values[1] == "*" else float(values[1]) / unit
                points.append((x, y))
                position = close + 1
            elif token == "RECT":
                close = piece.index(")", position)
                left, bottom, right, top = (float(value) / unit for value in piece[position + 2:close])
                x, y = points[-1]
                wires.append((layer, db.DBox(x + left, y + bottom, x + right, y + top)))
                position = close + 1
            elif token in ("MASK", "STYLE", "SHAPE", "TAPERRULE"):
                position += 2
            elif token in ("VIRTUAL", "TAPER"):
                position += 1
            else:
                vias.append(points[-1])
                position += 1
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            box = db.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            wires.append((layer, box.enlarged(0.1, 0.1)))
    return wires, vias


def read_def(path, wanted_nets, read_cells):
    unit = None
    cells = {}
    nets = {}
    section = None
    statement = None
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for line in open(path):
        if section is None:
            if line.startswith("UNITS DISTANCE MICRONS"):
                unit = float(line.split()[3])
            elif line.startswith("COMPONENTS") and read_cells:
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"

        elif section == "components":
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            match = component.match(line)
            if match:
                instance, master, x, y, orient = match.groups()
                cells[unescape(instance)] = (master, float(x) / unit, float(y) / unit, orient)

        elif section == "nets":
            if line.startswith("END NETS"):
                break
            words = line.split()
            if statement is None and len(words) >= 2 and words[0] == "-" and unescape(words[1]) in wanted_nets:
                name = unescape(words[1])
                statement = []
            if statement is not None:
                statement.append(line)
                if line.rstrip().endswith(";"):
                    nets[name] = read_routing(" ".join(statement), unit)
                    statement = None
    if unit is None:
        raise SystemExit("FAIL eco picture: no units in %s" % path)
    return cells, nets


# CHANGED LAYOUT
cells, nets = read_def(arguments.def_file, patch_nets, True)
missing = ["net %s" % net for net in sorted(patch_nets - set(nets))]
missing += ["instance %s" % instance for instance in sorted((set(used_spares) | set(moved_loads)) - set(cells))]
if missing:
    raise SystemExit("\n".join("FAIL eco picture: %s of %s is not in %s" % (item, arguments.patch, arguments.def_file)
                               for item in missing))

# Nets that only the change made are missing from the release 1.1 DEF.
base_nets = {}
if arguments.base_def:
    base_nets = read_def(arguments.base_def, drawn_nets, False)[1]


def cell_box(instance):
    master, x, y, orient = cells[instance]
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


# WINDOW
# The window holds the drawn nets and the patched instances, with a margin
# of 5% of its larger side.
window = db.DBox()
for net in drawn_nets:
    for layer, box in nets[net][0]:
        window += box
for instance in list(used_spares) + list(moved_loads):
    window += cell_box(instance)
margin = 0.05 * max(window.width(), window.height())
window = window.enlarged(margin, margin)

spare_boxes = {}
macro_boxes = {}
standard_boxes = []
for instance, (master, x, y, orient) in cells.items():
    if master not in sizes or master.startswith(("sg13g2_decap", "sg13g2_fill", "sg13g2_Filler")):
        continue
    box = cell_box(instance)
    if not box.overlaps(window):
        continue
    if instance.startswith("spare_"):
        spare_boxes[instance] = box
    elif master.startswith("RM_IHPSG13"):
        macro_boxes[instance] = box
    else:
        standard_boxes.append(box)

clusters = sorted({instance.rsplit("_", 2)[0] for instance in used_spares})
spare_box = db.DBox()
for instance in used_spares:
    spare_box += cell_box(instance)
spare_box = spare_box.enlarged(3, 3)
load_box = db.DBox()
for instance in moved_loads:
    load_box += cell_box(instance)
load_box = load_box.enlarged(4, 4)


def short(name):
    return name.rsplit("/", 1)[-1]


# CANVAS
# The canvas is drawn in pixels with y upwards: the window on the left, the
# used spares and the moved loads enlarged on the right, and the legend.
canvas = db.Layout()
canvas.dbu = 0.001
top = canvas.create_cell("eco_patch")
kinds = ["standard", "macro", "spare", "used", "load", "base", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5",
         "via", "frame", "leader", "text"]
layers = {kind: canvas.layer(index, 0) for index, kind in enumerate(kinds, 1)}
colours = {"standard": 0xe8e8e8, "macro": 0xdce4f0, "spare": 0xd01010, "used": 0xd01010, "load": 0x000000,
           "base": 0xb4b4b4, "Metal1": 0x808080, "Metal2": 0x2060d0, "Metal3": 0x10a040, "Metal4": 0xe08000,
           "Metal5": 0x9030c0, "via": 0x000000, "frame": 0x606060, "leader": 0x404040, "text": 0xffffff}
frame_colours = dict(colours, used=0x600000)
line_widths = {"base": 2, "Metal1": 2, "Metal2": 2, "Metal3": 2, "Metal4": 2, "Metal5": 2}


def insert(kind, box):
    top.shapes(layers[kind]).insert(box)


def outline(kind, box, thickness=1.0):
    if box.width() <= 2 * thickness or box.height() <= 2 * thickness:
        insert(kind, box)
        return
    inner = box.enlarged(-thickness, -thickness)
    top.shapes(layers[kind]).insert(db.Region(box.to_itype(canvas.dbu)) - db.Region(inner.to_itype(canvas.dbu)))


def line(kind, x1, y1, x2, y2, thickness=1.0):
    top.shapes(layers[kind]).insert(db.DPath([db.DPoint(x1, y1), db.DPoint(x2, y2)], thickness))


# Texts are drawn in the view's text colour. The text layer itself is white
# to hide the origin mark that the view draws for every text.
def text(string, x, y, size=10):
    label = db.DText(string, db.DTrans(db.DVector(x, y)))
    label.size = size
    label.font = 2
    top.shapes(layers["text"]).insert(label)


def text_width(string, size=10):
    return 0.95 * size * len(string)


def scale_bar(right, y, length, magnification):
    label = "%g um" % length
    left = right - text_width(label) - 6 - length * magnification
    line("frame", left, y, left + length * magnification, y, 2)
    text(label, right - text_width(label), y - 4)


def panel(source, left, top_edge, magnification):
    """Draws the window inside source with its top left corner at the given point."""
    transformation = db.DCplxTrans(magnification, 0, False, left - source.left * magnification,
                                   top_edge - source.top * magnification)

    def clip(kind, box, shrink=0.0):
        clipped = box & source
        if not clipped.empty():
            insert(kind, (transformation * clipped).enlarged(-shrink, -shrink))

    for box in standard_boxes:
        clip("standard", box)
    for box in macro_boxes.values():
        clip("macro", box)

    # Used spares are shrunk by a pixel so that neighbours stay apart.
    for instance, box in spare_boxes.items():
        if instance in used_spares:
            clip("used", box, 1)
        elif not (box & source).empty():
            outline("spare", transformation * (box & source))
    for instance in moved_loads:
        clip("load", cell_box(instance))

    for net in drawn_nets:
        for layer, box in base_nets.get(net, ([], []))[0]:
            clip("base", box)
    for net in drawn_nets:
        for layer, box in nets[net][0]:
            if layer in layers:
                clip(layer, box)
        for x, y in nets[net][1]:
            clip("via", db.DBox(x - 0.2, y - 0.2, x + 0.2, y + 0.2))

    target = transformation * source
    outline("frame", target)
    return transformation, target


width = arguments.width
gap = 16
row = 14
title_size = 15
title_height = 2.2 * title_size

# LEGEND
# The legend runs across the foot of the picture, four entries to a row.
metals = {layer for net in drawn_nets for layer, box in nets[net][0]}
entries = [(kind, kind) for kind in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5") if kind in metals]
entries += [("base", "release 1.1 wires")] if base_nets else []
entries += [("spare", "spare cell"), ("used", "used spare cell"), ("load", "moved load"),
            ("standard", "standard cell")]
net_lines = []
for word in ("nets: " + ", ".join(sorted(short(net) for net in drawn_nets))).split(" "):
    if net_lines and text_width(net_lines[-1] + " " + word) < width - 8:
        net_lines[-1] += " " + word
    else:
        net_lines.append(word)
entry_rows = (len(entries) + 3) // 4
legend_height = (entry_rows + len(net_lines)) * row
for index, (kind, description) in enumerate(entries):
    x = 4 + (index % 4) * width / 4
    y = gap + legend_height - (index // 4) * row
    swatch = db.DBox(x, y - 9, x + 16, y - 1)
    if kind != "spare":
        insert(kind, swatch)
    outline("frame" if kind == "standard" else kind, swatch)
    text(description, x + 22, y - 9)
for index, net_line in enumerate(net_lines):
    text(net_line, 4, gap + legend_height - (entry_rows + index) * row - 9)

# MAIN WINDOW
# The right column needs room for the used spares, their names and
# functions, and at least 150 pixels of moved loads.
main_width = round(0.45 * width)
main_scale = main_width / window.width()
column_left = main_width + gap
column_width = width - column_left
spare_scale = min(column_width / spare_box.width(), 150 / spare_box.height())
function_rows = sum(len(function.split(" (")) for function in used_spares.values())
column_height = spare_box.height() * spare_scale + (len(used_spares) + function_rows + 2) * row + 42 + 150
main_bottom = 2 * gap + legend_height
height = main_bottom + max(window.height() * main_scale, column_height) + title_height
main, main_target = panel(window, 0, height - title_height, main_scale)
for instance in moved_loads:
    outline("load", (main * cell_box(instance)).enlarged(4, 4), 1.5)
for instance, box in macro_boxes.items():
    center = (main * (box & window)).center()
    name = instance.rsplit("/", 1)[0]
    text(name, center.x - text_width(name) / 2, center.y - 5)
scale_bar(main_target.left + 8 + 100 * main_scale + 6 + text_width("100 um"), main_target.bottom + 10, 100, main_scale)

for box, name in ((spare_box, " ".join(clusters)), (load_box, "loads")):
    frame = (main * box).enlarged(3, 3)
    outline("frame", frame)
    text(name, frame.left - text_width(name) - 3, frame.center().y - 4)

# USED SPARES
caption = height - title_height - 12
text("used spares of %s" % " ".join(clusters), column_left, caption, 11)
scale_bar(width - 12, caption + 4, 2, spare_scale)
spare, spare_target = panel(spare_box, column_left, caption - 6, spare_scale)

# Names hang below the cells, the rightmost on the top row, so that no
# leader crosses a name.
names = {instance: instance[len(instance.rsplit("_", 2)[0]) + 1:] for instance in used_spares}
row_top = spare_target.bottom - 4
for instance in sorted(used_spares, key=lambda name: -cell_box(name).center().x):
    box = spare * cell_box(instance)
    x = box.center().x
    row_top -= row
    line("leader", x, box.bottom, x, row_top)
    text(names[instance], x + 4, row_top)
row_top -= 8
function_left = column_left + max(text_width(name) for name in names.values()) + 12
for instance in sorted(used_spares, key=lambda name: cell_box(name).center().x):
    for index, part in enumerate(used_spares[instance].split(" (")):
        row_top -= row
        if index == 0:
            text(names[instance], column_left, row_top)
        text(part if index == 0 else "(" + part, function_left, row_top)

# MOVED LOADS
caption = row_top - 2 * row
text("moved loads", column_left, caption, 11)
load_scale = min(300, caption - 6 - main_bottom) / load_box.height()
scale_bar(width - 12, caption + 4, 10, load_scale)
loads, load_target = panel(load_box, column_left, caption - 6, load_scale)
label_left = load_target.right + 30
labels = sorted(moved_loads, key=lambda name: -cell_box(name).center().y)
spacing = load_target.height() / len(labels)
for index, instance in enumerate(labels):
    box = loads * cell_box(instance)
    y = load_target.top - (index + 0.5) * spacing
    line("leader", box.right, box.center().y, label_left - 4, y)
    pins = moved_loads[instance]
    moves = sorted({"%s to %s" % (short(old), short(new)) for pin, old, new in pins})
    text("%s pin %s" % (instance, " ".join(pin for pin, old, new in pins)), label_left, y + 2)
    text(", ".join(moves), label_left, y - 12)

# TITLE
text("Release 1.2 change: spares used and rerouted nets", 0, height - title_size - 6, title_size)

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("apply-text-trans", "true")
view.show_layout(canvas, False)
for kind in kinds:
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0@1" % (kinds.index(kind) + 1)
    properties.frame_color = frame_colours[kind]
    properties.fill_color = colours[kind]
    properties.dither_pattern = 0
    properties.width = line_widths.get(kind, 1)
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
height = round(height)
view.save_image_with_options(arguments.output, width, height, 0, 1, 0, db.DBox(0, 0, width, height), False)
print("Wrote %s: %d used spares, %d moved loads, %d nets, window x %.0f-%.0f um, y %.0f-%.0f um" % (
    arguments.output, len(used_spares), len(moved_loads), len(drawn_nets),
    window.left, window.right, window.bottom, window.top))
