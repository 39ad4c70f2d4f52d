import hashlib
import json
import os
import sys

import klayout.db as db

PIN_TEXT = (134, 25)  # TopMetal2 pin labels, one on each bond pad

failures = 0


def fail(message):
    global failures
    print(f"FAIL gds: {message}")
    failures += 1


def passed(message):
    print(f"ok   gds: {message}")


if len(sys.argv) not in (5, 6):
    print("usage: handoff_check_gds.py TOP GDS FIGURES PORTS [REPORT]", file=sys.stderr)
    sys.exit(2)
top_name, gds_path, figures_path, ports_path = sys.argv[1:5]
report_path = sys.argv[5] if len(sys.argv) == 6 else None

# SIGN-OFF FIGURES
figures = {}
with open(figures_path) as file:
    for line in file:
        fields = line.split()
        if len(fields) == 2:
            figures[fields[0]] = float(fields[1])
        elif len(fields) == 3 and fields[0] == "period":
            continue
        elif fields:
            fail(f"unparsed line in {figures_path}: {line.strip()}")
with open(ports_path) as file:
    ports = sorted(line.strip() for line in file if line.strip())
if not ports:
    fail(f"no ports in {ports_path}")

# JUDGED LAYOUT
# Given the report, the GDS must be the file that the report lists among its
# inputs, by content, so that views of a later layout never pass against an
# earlier run.
def judged_layouts(path):
    try:
        with open(path) as file:
            inputs = json.load(file).get("inputs", {})
    except (OSError, ValueError) as error:
        fail(f"no sign-off inputs to compare the GDS with: {error}")
        return None
    return {name: digest for name, digest in inputs.items() if name.endswith(".gds")}


judged = judged_layouts(report_path) if report_path is not None else None
if judged is not None and os.path.exists(gds_path):
    name = os.path.basename(gds_path)
    digest = hashlib.sha256()
    with open(gds_path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    digest = digest.hexdigest()
    matches = [path for path, other in judged.items() if other == digest]
    if not judged:
        fail(f"the sign-off report lists no GDS among its inputs to compare {name} with")
    elif not matches:
        path, other = next(iter(judged.items()))
        fail(f"{name} (sha256 {digest[:12]}) is not the GDS that sign-off judged "
             f"({path}, sha256 {other[:12]})")
    else:
        passed(f"{name} is the GDS that sign-off judged ({matches[0]}, sha256 {digest[:12]})")

# LAYOUT
layout = db.Layout()
try:
    layout.read(gds_path)
except RuntimeError as error:
    fail(f"{gds_path} does not read: {error}")
    print(f"{failures} failures")
    sys.exit(1)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    fail(f"top cells are {tops}, not {top_name} alone")
    print(f"{failures} failures")
    sys.exit(1)
top = layout.top_cell()

# DIE SIZE
# The die boundary and the seal ring both reach the die edge, so the
# layout's box is the die.
box = top.dbbox()
size = f"{box.width():.3f} x {box.height():.3f} um"
if "die_width_um" not in figures or "die_height_um" not in figures:
    fail("no sign-off die size to compare")
elif box.left != 0 or box.bottom != 0 or \
        abs(box.width() - figures["die_width_um"]) > 0.001 or \
        abs(box.height() - figures["die_height_um"]) > 0.001:
    fail(f"box {box} of {size}, sign-off has "
         f"{figures['die_width_um']} x {figures['die_height_um']} um")
else:
    passed(f"die of {size} as signed off")

# SEAL RING AND FILL
children = {}
for instance in top.each_inst():
    name = instance.cell.name
    children[name] = children.get(name, 0) + instance.size()
if children.get("sealring", 0) != 1:
    fail(f"{children.get('sealring', 0)} seal ring instances, not 1")
else:
    passed("one seal ring instance")
fill = {name: count for name, count in children.items() if name.startswith("FILL_")}
if not fill:
    fail("no metal fill cells in the top cell")
else:
    passed(f"{sum(fill.values())} metal fill instances of {len(fill)} kinds")

# PIN LABELS
layer = layout.find_layer(*PIN_TEXT)
labels = set()
if layer is not None:
    for shape in top.shapes(layer).each():
        if shape.is_text():
            labels.add(shape.text.string)
missing = [port for port in ports if port not in labels]
if missing:
    fail(f"no pin label for {len(missing)} ports: {', '.join(missing[:5])}")
elif "ports" not in figures:
    fail(f"{len(labels)} pin labels, but no sign-off port count to compare")
elif len(labels) != figures["ports"]:
    fail(f"{len(labels)} pin labels, sign-off counts {int(figures['ports'])} ports")
else:
    passed(f"{len(labels)} pin labels, every netlist port among them, as signed off")

print(f"{failures} failures")
sys.exit(1 if failures else 0)
