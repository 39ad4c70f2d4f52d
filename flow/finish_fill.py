import argparse
import multiprocessing
import re

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--tile", type=float, default=250.0)
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer(number, datatype):
    return layout.layer(number, datatype)


# CELL GROUPS
# Pads, bond pads and corners are kept clear of fill, but for Metal2, and the
# SRAMs of fill on the layers that they use themselves (Activ to Metal4).
pad_pattern = re.compile(r"^(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler\d|bondpad_)")
macro_pattern = re.compile(r"^RM_IHPSG13_")
seal_pattern = re.compile(r"^sealring")
via_pattern = re.compile(r"^VIA_|^via")

cells = db.Region()
pads = db.Region()
macros = db.Region()
seal_cells = set()
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if seal_pattern.match(name):
        seal_cells.add(instance.cell_index)
        continue
    if via_pattern.match(name):
        continue
    box = instance.bbox()
    cells.insert(box)
    if pad_pattern.match(name):
        pads.insert(box)
    elif macro_pattern.match(name):
        macros.insert(box)
cells.merge()
pads.merge()
macros.merge()
macro_cells = [index for index in range(layout.cells())
               if macro_pattern.match(layout.cell(index).name)]
pad_cells = [index for index in range(layout.cells())
             if pad_pattern.match(layout.cell(index).name)]

# FILL AREA
# Everything inside the seal ring's inner edge, less 6 um, since Activ must keep
# 4.9 um from the ring's shapes (rule Seal.b).
seal = db.Region()
for index in seal_cells:
    for instance in top.each_inst():
        if instance.cell_index == index:
            seal.insert(db.Region(layout.cell(index).begin_shapes_rec(layer(39, 0))).transformed(instance.trans))
inside = db.Region()
for polygon in seal.merged().each():
    for hole in range(polygon.holes()):
        inside.insert(db.Polygon(list(polygon.each_point_hole(hole))))
if inside.is_empty():
    raise SystemExit("no seal ring found in %s" % arguments.input)
inside = inside.sized(-um(6.0))

# FILL PATTERNS
# Margins are the rules' own spaces. Sizing keeps square corners on these
# Manhattan shapes, so every fill box keeps at least the margin in any
# direction. Each entry: keep-out layers with their margins, whether cell outlines, macro
# outlines or pads are kept clear, the fill cell's shapes, and the steps of the
# big pattern and of the small one that fills what the big one leaves.
# The Activ and GatPoly filler cross like the kit's own pattern, the GatPoly
# bar 0.7 um past the Activ square on either side. Cell outlines keep 1.5 um
# of clearance, the largest space that the filler rules ask of cell layers
# (rule AFil.i). Both layers came within a point of their global minimum with
# a pitch of 6.0 x 4.6 um (Activ 36.2%, GatPoly 15.5%).
FEOL = {
    "name": "FILL_ACTIV",
    "keep": [],
    "cells": 1.5,
    "macros": False,
    "pads": True,
    "shapes": [((1, 22), (1.2, 0.5, 4.6, 3.9)), ((5, 22), (0.5, 1.3, 5.3, 3.1))],
    "step": (5.8, 4.4),
    "small": None,
}


def metal(number, name, macros_clear, big=3.6, step=4.8, small_step=1.6, pads_clear=True, strips=False):
    square = ((0.0, 0.0, 1.0, 1.0), (small_step, small_step))
    strip = ((0.0, 0.0, 1.0, 3.0), (small_step, 3.0 + small_step - 1.0))
    return {
        "name": name,
        "keep": [((number, 0), 0.42), ((number, 2), 0.42), ((number, 22), 0.42),
                 ((number, 23), 0.0), ((number, 24), 0.42), ((26, 0), 1.0), ((160, 0), 0.0)],
        "cells": None,
        "macros": macros_clear,
        "pads": pads_clear,
        "shapes": [((number, 22), (0.0, 0.0, big, big))],
        "step": (step, step),
        "small": ((number, 22), [strip, square] if strips else [square]),
    }


def top_metal(number, name):
    return {
        "name": name,
        "keep": [((number, 0), 3.0), ((number, 2), 3.0), ((number, 22), 3.0),
                 ((number, 23), 0.0), ((number, 24), 3.0), ((26, 0), 4.9), ((160, 0), 0.0)],
        "cells": None,
        "macros": False,
        "pads": True,
        "shapes": [((number, 22), (0.0, 0.0, 5.0, 10.0))],
        "step": (8.05, 13.05),
        "small": None,
    }


# The pad cells hold about 10% of Metal2 against 81% of Metal3 to Metal5, and
# Metal2 came to 30% with the common pattern, under the global minimum of 35%,
# and to 34.5% with a denser one. Metal2 fill therefore also goes into the pad
# cells, clear of their own metal, and takes the densest squares. One 800 um
# window over the section memories, whose standard cells carry no Metal2 of
# their own, still came to 23.6% against the local minimum of 25%. Vertical
# Metal2 wires cross the macro halos there, so upright strips of 1 x 3 um go
# between them ahead of the small squares. Metal1 gets a denser pattern too (it
# was at 37%).
patterns = [FEOL,
            metal(8, "FILL_METAL1", True, 4.2, 4.8, 1.42),
            metal(10, "FILL_METAL2", True, 4.4, 4.84, 1.42, False, True),
            metal(30, "FILL_METAL3", True), metal(50, "FILL_METAL4", True),
            metal(67, "FILL_METAL5", False),
            top_metal(126, "FILL_TOPMETAL1"), top_metal(134, "FILL_TOPMETAL2")]


def make_cell(name, shapes):
    cell = layout.create_cell(name)
    for (number, datatype), (x1, y1, x2, y2) in shapes:
        cell.shapes(layer(number, datatype)).insert(db.Box(um(x1), um(y1), um(x2), um(y2)))
    return cell


for pattern in patterns:
    pattern["cell"] = make_cell(pattern["name"], pattern["shapes"]).cell_index()
    if pattern["small"]:
        small_layer, passes = pattern["small"]
        pattern["small_cells"] = []
        for index, (small_box, small_step) in enumerate(passes):
            suffix = "_SMALL" if index == 0 else "_SMALL%d" % index
            cell = make_cell(pattern["name"] + suffix, [(small_layer, small_box)])
            pattern["small_cells"].append((cell.cell_index(), small_step))

# TILES
# Every pattern keeps one lattice from the die's origin, so that the same
# pattern in neighbouring tiles keeps its own spacing. Each small pattern runs
# twice, the second time on its lattice shifted by half a step, and each pass
# fills only what the one before left, at the space rule or more from it.
# Fill stays 0.8 um inside each tile's edges, so that fill of neighbouring
# tiles never comes closer than 1.6 um.
die = top.bbox()
tile = um(arguments.tile)
tiles = [db.Box(x, y, min(x + tile, die.right), min(y + tile, die.top))
         for x in range(die.left, die.right, tile) for y in range(die.bottom, die.top, tile)]


def keep_out(pattern, box):
    region = db.Region()
    reach = box.enlarged(um(5.0), um(5.0))
    for (number, datatype), margin in pattern["keep"]:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        iterator = db.RecursiveShapeIterator(layout, top, index, reach)
        iterator.unselect_cells(macro_cells)
        if pattern["pads"]:
            iterator.unselect_cells(pad_cells)
        shapes = db.Region(iterator)
        region += shapes.sized(um(margin)) if margin > 0 else shapes
    return region


def fill_tile(job):
    pattern_index, tile_index = job
    pattern = patterns[pattern_index]
    box = tiles[tile_index]
    area = (inside & db.Region(box.enlarged(-um(0.8), -um(0.8))))
    if area.is_empty():
        return []
    area -= keep_out(pattern, box)
    if pattern["pads"]:
        area -= pads.sized(um(3.0))
    if pattern["cells"] is not None:
        area -= cells.sized(um(pattern["cells"]))
    if pattern["macros"]:
        area -= macros.sized(um(1.0))
    if area.is_empty():
        return []

    scratch = layout.create_cell("SCRATCH")
    step_x, step_y = pattern["step"]
    fill_box = layout.cell(pattern["cell"]).bbox()
    remaining = db.Region() if pattern["small"] else None
    margin = db.Vector(um(step_x) - fill_box.width(), um(step_y) - fill_box.height())
    scratch.fill_region(area, pattern["cell"], fill_box, db.Vector(um(step_x), 0),
                        db.Vector(0, um(step_y)), db.Point(0, 0), remaining, margin, None)
    if pattern["small"]:
        for cell_index, (small_x, small_y) in pattern["small_cells"]:
            small_bbox = layout.cell(cell_index).bbox()
            small_margin = db.Vector(um(small_x) - small_bbox.width(), um(small_y) - small_bbox.height())
            for origin in (db.Point(0, 0), db.Point(um(small_x / 2), um(small_y / 2))):
                left = db.Region()
                scratch.fill_region(remaining, cell_index, small_bbox, db.Vector(um(small_x), 0),
                                    db.Vector(0, um(small_y)), origin, left, small_margin, None)
                remaining = left
    placed = []
    for instance in scratch.each_inst():
        array = instance.cell_inst
        placed.append((array.cell_index, array.trans.disp.x, array.trans.disp.y,
                       array.a.x, array.a.y, array.b.x, array.b.y, array.na, array.nb))
    return placed


jobs = [(pattern_index, tile_index)
        for pattern_index in range(len(patterns)) for tile_index in range(len(tiles))]
with multiprocessing.get_context("fork").Pool(arguments.threads) as pool:
    results = pool.map(fill_tile, jobs, chunksize=4)

# FILL INSTANCES
# The fill goes straight into the design's top cell.
counts = {}
for placed in results:
    for cell_index, x, y, ax, ay, bx, by, na, nb in placed:
        trans = db.Trans(db.Vector(x, y))
        if na > 1 or nb > 1:
            top.insert(db.CellInstArray(cell_index, trans, db.Vector(ax, ay), db.Vector(bx, by), na, nb))
        else:
            top.insert(db.CellInstArray(cell_index, trans))
        name = layout.cell(cell_index).name
        counts[name] = counts.get(name, 0) + max(na, 1) * max(nb, 1)
for name in sorted(counts):
    print("%-22s %9d" % (name, counts[name]))

layout.write(arguments.output)
