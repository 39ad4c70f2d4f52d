import argparse
import collections
import multiprocessing
import os
import signal
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# LAYER CLASSES
# A metal-only release may change these layers on every datatype. Every other
# layer fails the check, and the class only says which group it belongs to.
METAL = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4"}
GRID_TOP = {"TopVia1", "TopMetal1", "TopVia2", "TopMetal2"}
BASE = {"Substrate", "Activ", "GatPoly", "PolyRes", "Cont", "NWell", "PWell", "isoNWell", "nBuLay",
        "nBuLayCut", "RedBuLay", "pSD", "nSD", "SalBlock", "ThickGateOx", "EXTBlock", "NLDB", "PLDB",
        "NLDD", "PLDD", "NExt", "PExt", "NExtHV", "PExtHV", "INLDPWL", "BiWind", "BasPoly", "EmWind",
        "EmWind3", "EmWiHV", "EmWiHV3", "EmPoly", "DeepCo", "ColOpen", "ColWind", "Varicap"}

parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("eco")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--report")
parser.add_argument("--timeout", type=float, default=600.0)
parser.add_argument("--tile", type=float, default=250.0)
parser.add_argument("--layer-properties")
arguments = parser.parse_args()


class CheckError(Exception):
    pass


def say(line):
    print(line, flush=True)


def count(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def layer_text(key):
    return f"{key[0]}/{key[1]}"


# KIT LAYER NAMES
def read_layer_names(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read the kit's layer properties {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source:
            continue
        number, datatype = source.split("@")[0].strip().split("/")
        names[(int(number), int(datatype))] = name
    by_number = {}
    for (number, _), name in names.items():
        by_number.setdefault(number, set()).add(name.split(".")[0])
    missing = sorted((METAL | GRID_TOP) - {name for group in by_number.values() for name in group})
    if missing:
        raise CheckError(f"{path} has no layer named {', '.join(missing)}")
    return names, by_number


def classify(key, names, by_number):
    if key in names:
        name = names[key]
    elif len(by_number.get(key[0], ())) == 1:
        name = f"{next(iter(by_number[key[0]]))}.{key[1]}"
    else:
        name = "unknown"
    group = name.split(".")[0]
    if group in METAL:
        return name, "metal"
    if group in GRID_TOP:
        return name, "grid top"
    if group in BASE:
        return name, "base"
    return name, "other"


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {str(error).splitlines()[0]}")
    ghosts = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
    if ghosts:
        raise CheckError(f"{path} uses {count(len(ghosts), 'cell')} that it does not define ({' '.join(ghosts[:5])})")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells ({' '.join(cell.name for cell in tops[:5])})")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, tops[0], layers


# HIERARCHY DIFFERENCES
# Every shape or instance that the two hierarchies do not share is noted by
# cell, layer and side. Only the top cell's differences carry a position.
class Differences:
    def __init__(self, top_name):
        self.top_name = top_name
        self.cell = None
        self.layer = None
        self.top_boxes = collections.defaultdict(list)
        self.top_instances = []
        self.cell_layers = collections.defaultdict(set)
        self.cell_instances = collections.defaultdict(list)
        self.counts = collections.Counter()

    def begin_cell(self, cell_a, cell_b):
        self.cell = (cell_a or cell_b).name

    def begin_layer(self, info, index_a, index_b):
        self.layer = (info.layer, info.datatype)

    def shape(self, shape, properties):
        self.counts[self.layer] += 1
        if self.cell == self.top_name:
            self.top_boxes[self.layer].append(shape.bbox())
        else:
            self.cell_layers[self.cell].add(self.layer)

    def instance(self, side):
        # The array handed over is only valid during the call.
        def note(array, properties):
            if self.cell == self.top_name:
                self.top_instances.append((side, array.dup()))
            else:
                self.cell_instances[self.cell].append((side, array.dup()))
        return note

    def collect(self, layout_a, layout_b):
        diff = db.LayoutDiff()
        diff.on_begin_cell = self.begin_cell
        diff.on_begin_layer = self.begin_layer
        for kind in ("polygon", "box", "path", "text", "edge", "edge_pair"):
            setattr(diff, f"on_{kind}_in_a_only", self.shape)
            setattr(diff, f"on_{kind}_in_b_only", self.shape)
        diff.on_instance_in_a_only = self.instance(0)
        diff.on_instance_in_b_only = self.instance(1)
        flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames | db.LayoutDiff.NoProperties
                 | db.LayoutDiff.DontSummarizeMissingLayers)
        return diff.compare(layout_a, layout_b, flags, 0)


# WINDOWS
# The hierarchies are compared exactly, cell by cell under the same name. A
# shape or instance that both files hold, in a cell whose content on the
# layer is the same all the way down, adds the same geometry to both
# flattened layers. The flattened layers can therefore differ only inside the
# boxes of the items that are not shared, and the XOR of both flattened
# layers inside those boxes is their whole XOR. Boxes grow by one unit so
# that texts still give a window.
def window(key, sides, differences):
    boxes = list(differences.top_boxes.get(key, []))
    instances = 0
    for side, array in differences.top_instances:
        layout, top, layers = sides[side]
        if key in layers and not array.bbox(layout, layers[key]).empty():
            boxes.append(array.bbox(layout, layers[key]))
            instances += 1

    dirty = set()
    for name, keys in differences.cell_layers.items():
        if key in keys:
            dirty.add(name)
    for name, changes in differences.cell_instances.items():
        for side, array in changes:
            layout, top, layers = sides[side]
            if key in layers and not array.bbox(layout, layers[key]).empty():
                dirty.add(name)
    pending = list(dirty)
    while pending:
        name = pending.pop()
        for layout, top, layers in sides:
            cell = layout.cell(name)
            if cell is None:
                continue
            for parent in cell.each_parent_cell():
                parent_name = layout.cell(parent).name
                if parent_name != differences.top_name and parent_name not in dirty:
                    dirty.add(parent_name)
                    pending.append(parent_name)
    for name in dirty:
        placed = [0, 0]
        for side, (layout, top, layers) in enumerate(sides):
            cell = layout.cell(name)
            if cell is None or key not in layers:
                continue
            for parent in cell.each_parent_inst():
                if parent.parent_cell_index() == top.cell_index():
                    boxes.append(parent.child_inst().cell_inst.bbox(layout, layers[key]))
                    placed[side] += 1
        instances += max(placed)

    region = db.Region()
    for box in boxes:
        if not box.empty():
            region.insert(box.enlarged(1, 1))
    return region.merged(), instances


# XOR OF ONE WINDOW PIECE
# Both lists are filled before the pool forks, and the workers inherit them.
pieces = []
sides = []


def flat_piece(side, key, piece):
    layout, top, layers = sides[side]
    if key not in layers:
        return db.Region(), collections.Counter()
    shapes = db.RecursiveShapeIterator(layout, top, layers[key], piece, False)
    polygons = db.Region(shapes) & piece
    texts = collections.Counter()
    for text in db.Texts(shapes.dup()).interacting(piece).each():
        texts[(text.string, text.x, text.y)] += 1
    return polygons, texts


def compare_piece(job):
    key, piece = pieces[job]
    polygons_a, texts_a = flat_piece(0, key, piece)
    polygons_b, texts_b = flat_piece(1, key, piece)
    xor = polygons_a ^ polygons_b
    box = xor.bbox()
    box = None if box.empty() else (box.left, box.bottom, box.right, box.top)
    changed_texts = set((texts_a - texts_b) + (texts_b - texts_a))
    return key, xor.area(), box, changed_texts


def run_pieces(threads):
    if threads > 1 and len(pieces) > 1:
        with multiprocessing.get_context("fork").Pool(threads) as pool:
            return pool.map(compare_piece, range(len(pieces)), chunksize=1)
    return [compare_piece(job) for job in range(len(pieces))]


def remove_report():
    for path in (arguments.report, f"{arguments.report}.part"):
        if arguments.report and os.path.exists(path):
            os.remove(path)


def compare(start):
    remove_report()
    if arguments.threads < 1:
        raise CheckError(f"--threads {arguments.threads} is not a thread count")
    properties = arguments.layer_properties
    if not properties:
        if not os.environ.get("PDK_ROOT"):
            raise CheckError("PDK_ROOT is not set, so the kit's layer names cannot be read")
        properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    names, by_number = read_layer_names(properties)

    # LAYOUTS
    sides.append(read_layout(arguments.base))
    sides.append(read_layout(arguments.eco))
    (layout_a, top_a, layers_a), (layout_b, top_b, layers_b) = sides
    if layout_a.dbu != layout_b.dbu:
        raise CheckError(f"database units differ: {layout_a.dbu} um against {layout_b.dbu} um")
    if top_a.name != top_b.name:
        raise CheckError(f"top cell is {top_a.name} in the base and {top_b.name} in the ECO")
    if top_a.bbox() != top_b.bbox():
        raise CheckError(f"die outline differs: {top_a.dbbox()} um against {top_b.dbbox()} um")
    say(f"read both layouts in {time.monotonic() - start:.1f} s, top cell {top_a.name}, "
        f"die {top_a.dbbox()} um")

    differences = Differences(top_a.name)
    identical = differences.collect(layout_a, layout_b)
    keys = sorted(set(layers_a) | set(layers_b))
    say(f"compared the hierarchies in {time.monotonic() - start:.1f} s, "
        f"{'identical' if identical else 'differing'}, {len(keys)} layers")

    # WINDOWED XOR
    dbu = layout_a.dbu
    tile = int(round(arguments.tile / dbu))
    die = top_a.bbox()
    instances = {}
    for key in keys:
        region, instances[key] = window(key, sides, differences)
        if region.is_empty():
            continue
        extent = region.bbox()
        for x in range(die.left + (extent.left - die.left) // tile * tile, extent.right, tile):
            for y in range(die.bottom + (extent.bottom - die.bottom) // tile * tile, extent.top, tile):
                piece = region & db.Region(db.Box(x, y, x + tile, y + tile))
                if not piece.is_empty():
                    pieces.append((key, piece))
    area = collections.Counter()
    extents = {}
    texts = collections.defaultdict(set)
    for key, piece_area, box, changed_texts in run_pieces(arguments.threads):
        area[key] += piece_area
        texts[key] |= changed_texts
        if box:
            extent = extents.get(key, box)
            extents[key] = (min(extent[0], box[0]), min(extent[1], box[1]),
                            max(extent[2], box[2]), max(extent[3], box[3]))
    window_area = sum(piece.area() for _, piece in pieces) * dbu * dbu
    say(f"XOR of {len(pieces)} window pieces, {window_area:.1f} um2, in {time.monotonic() - start:.1f} s")

    # RESULTS
    rows = []
    failures = 0
    for key in keys:
        name, group = classify(key, names, by_number)
        changed = area[key] > 0 or bool(texts[key]) or key not in layers_a or key not in layers_b
        rows.append((name, layer_text(key), group, "yes" if changed else "no"))
        if not changed:
            continue
        detail = [f"XOR area {area[key] * dbu * dbu:.3f} um2"]
        if key in extents:
            left, bottom, right, top = (value * dbu for value in extents[key])
            detail.append(f"within ({left:.3f},{bottom:.3f};{right:.3f},{top:.3f}) um")
        if texts[key]:
            detail.append(f"{count(len(texts[key]), 'text')} differ")
        detail.append(f"{count(differences.counts[key], 'shape')} and {count(instances[key], 'instance')} "
                      f"differ in the hierarchy")
        if key not in layers_a:
            detail.append("only in the ECO")
        elif key not in layers_b:
            detail.append("only in the base")
        if group == "metal":
            say(f"changed {name} {layer_text(key)} metal: {', '.join(detail)}")
        else:
            say(f"FAIL masks: {name} {layer_text(key)} {group}: {', '.join(detail)}")
            failures += 1

    if arguments.report:
        with open(arguments.report + ".part", "w") as report:
            report.write("layer,gds,class,changed\n")
            for row in rows:
                report.write(",".join(row) + "\n")
        os.replace(arguments.report + ".part", arguments.report)

    changed = sum(1 for row in rows if row[3] == "yes")
    summary = (f"{len(rows)} layers, {changed} changed, {failures} outside Metal1 to Metal5 and Via1 to Via4, "
               f"in {time.monotonic() - start:.1f} s on {arguments.threads} threads")
    if failures:
        say(f"FAIL masks: {summary}")
        return 1
    say(f"ok   masks: {summary}")
    return 0


# WATCHDOG
# The comparison runs in a child process group, so that a time-out or a
# crash inside the layout library still ends in a FAIL line, and the XOR
# workers go with it.
def main():
    start = time.monotonic()
    child = os.fork()
    if child == 0:
        os.setpgid(0, 0)
        try:
            status = compare(start)
        except CheckError as error:
            say(f"FAIL masks: {error}")
            status = 1
        except Exception as error:
            say(f"FAIL masks: {type(error).__name__}: {error}")
            status = 1
        sys.stdout.flush()
        os._exit(status)

    try:
        os.setpgid(child, child)
    except OSError:
        pass

    def stop(reason):
        try:
            os.killpg(child, signal.SIGKILL)
        except ProcessLookupError:
            pass
        os.waitpid(child, 0)
        remove_report()
        say(f"FAIL masks: {reason} after {time.monotonic() - start:.1f} s")
        sys.exit(1)

    signal.signal(signal.SIGTERM, lambda number, frame: stop("stopped by signal"))
    signal.signal(signal.SIGINT, lambda number, frame: stop("stopped by signal"))
    while True:
        done, status = os.waitpid(child, os.WNOHANG)
        if done:
            break
        if time.monotonic() - start > arguments.timeout:
            stop(f"time-out of {arguments.timeout:.0f} s")
        time.sleep(0.2)
    if os.WIFSIGNALED(status):
        remove_report()
        say(f"FAIL masks: the comparison ended on signal {os.WTERMSIG(status)}")
        sys.exit(1)
    sys.exit(os.WEXITSTATUS(status))


main()
