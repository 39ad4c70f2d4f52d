#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import Counter, defaultdict

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c", "A_DOUT"}

# Clock, reset and scan enable reach every unit, so they say nothing about
# where a cell belongs.
GLOBAL_PINS = {"CLK", "RESET_B", "SET_B", "SCE", "A_CLK"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
ANONYMOUS = re.compile(r"^(_\d+_|\$.*)$")


class NetlistError(Exception):
    pass


def fail(message):
    print("unit_cells: " + message, file=sys.stderr)
    sys.exit(1)


# NETLIST READER

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def statements(tokens):
    current = []
    for token in tokens:
        if token == ";":
            yield current
            current = []
        else:
            current.append(token)
    if current and current != ["endmodule"]:
        raise NetlistError("statement without ';' at the end: " + " ".join(current[:8]))


def bare(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self):
        self.widths = {}
        self.cells = []          # (type, name, {pin: [net, ...]})
        self.aliases = {}

    def declare(self, words):
        position = 1
        msb = lsb = None
        if position < len(words) and words[position] in ("wire", "reg"):
            position += 1
        if position < len(words) and words[position] == "[":
            close = words.index("]", position)
            bounds = words[position + 1:close]
            if len(bounds) != 3 or bounds[1] != ":":
                raise NetlistError("unparsed range in: " + " ".join(words[:8]))
            msb, lsb = int(bounds[0]), int(bounds[2])
            position = close + 1
        for word in words[position:]:
            if word != ",":
                self.widths[bare(word)] = (msb, lsb)

    def expand(self, tokens):
        nets = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("{", "}", ","):
                position += 1
                continue
            if "'" in token or token.isdigit():
                nets.append(None)
                position += 1
                continue
            name = bare(token)
            position += 1
            if position < len(tokens) and tokens[position] == "[":
                close = tokens.index("]", position)
                select = tokens[position + 1:close]
                position = close + 1
                if len(select) == 1:
                    nets.append("%s[%s]" % (name, select[0]))
                elif len(select) == 3 and select[1] == ":":
                    nets.extend(bit_names(name, int(select[0]), int(select[2])))
                else:
                    raise NetlistError("unparsed select on " + name)
                continue
            msb, lsb = self.widths.get(name, (None, None))
            if msb is None:
                nets.append(name)
            else:
                nets.extend(bit_names(name, msb, lsb))
        return nets

    def add_instance(self, words):
        if len(words) < 3 or words[2] != "(" or words[-1] != ")":
            raise NetlistError("unparsed instance: " + " ".join(words[:8]))
        pins = {}
        position = 3
        end = len(words) - 1
        while position < end:
            if words[position] == ",":
                position += 1
                continue
            if words[position] != "." or words[position + 2] != "(":
                raise NetlistError("unparsed connection in " + words[1])
            pin = words[position + 1]
            depth = 0
            start = position + 3
            cursor = start
            while True:
                if words[cursor] == "(":
                    depth += 1
                elif words[cursor] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                cursor += 1
            pins[pin] = self.expand(words[start:cursor])
            position = cursor + 1
        self.cells.append((words[0], bare(words[1]), pins))

    def add_assign(self, words):
        equal = words.index("=")
        left = self.expand(words[1:equal])
        right = self.expand(words[equal + 1:])
        if len(left) != len(right):
            raise NetlistError("assign of unequal widths: " + " ".join(words[:8]))
        for target, source in zip(left, right):
            if target is not None and source is not None:
                self.aliases[target] = source

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 1000:
            net = self.aliases[net]
            seen += 1
        return net


def bit_names(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return ["%s[%d]" % (name, bit) for bit in range(msb, lsb + step, step)]


def read_netlist(path, top):
    try:
        with open(path) as handle:
            text = strip_comments(handle.read())
    except OSError as error:
        fail("cannot read netlist: %s" % error)
    tokens = [match.group(0) for match in TOKEN.finditer(text)]
    netlist = Netlist()
    inside = False
    found = False
    try:
        for words in statements(tokens):
            if words and words[0] == "endmodule":
                inside = False
                words = words[1:]
            if not words:
                continue
            if words[0] == "module":
                inside = bare(words[1]) == top
                found = found or inside
                continue
            if not inside:
                continue
            if words[0] in ("input", "output", "inout", "wire", "reg"):
                netlist.declare(words)
            elif words[0] == "assign":
                netlist.add_assign(words)
            elif words[0] in ("parameter", "localparam", "always", "initial", "supply0", "supply1"):
                raise NetlistError("%s in a gate-level netlist" % words[0])
            else:
                netlist.add_instance(words)
    except (NetlistError, ValueError, IndexError) as error:
        fail("%s: %s" % (path, error))
    if not found:
        fail("%s: no module %s" % (path, top))
    return netlist


# CELL CLASSES

def cell_class(cell_type):
    if cell_type.startswith("RM_"):
        return "macro"
    if cell_type.startswith("sg13g2_IOPad"):
        return "pad"
    if cell_type.startswith("sg13g2_tie"):
        return "tie"
    if cell_type.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
        return "buffer"
    if cell_type.startswith(("sg13g2_df", "sg13g2_sdf")):
        return "flop"
    if cell_type.startswith(("sg13g2_dlh", "sg13g2_dll")):
        return "latch"
    if cell_type.startswith("sg13g2_"):
        return "logic"
    raise NetlistError("cell type %s is not a kit cell" % cell_type)


# UNITS

def read_estimates(path, top):
    units = []
    total = None
    try:
        with open(path, newline="") as handle:
            rows = [line for line in handle if line.strip() and not line.lstrip().startswith("#")]
    except OSError as error:
        fail("cannot read estimates: %s" % error)
    reader = csv.DictReader(rows)
    if reader.fieldnames != ["unit", "module", "plan_cells"]:
        fail("%s: header must be unit,module,plan_cells, not %s" % (path, reader.fieldnames))
    for row in reader:
        unit = row["unit"].strip()
        text = row["plan_cells"].strip()
        if text and not text.isdigit():
            fail("%s: plan_cells of %s is not a count: %r" % (path, unit, text))
        estimate = int(text) if text else None
        if unit == "total":
            total = estimate
            continue
        if unit != top and not unit.startswith(top + "/"):
            fail("%s: unit %s is not under %s" % (path, unit, top))
        units.append((unit, row["module"].strip(), estimate))
    if not units:
        fail("%s: no units" % path)
    names = [unit for unit, _, _ in units]
    if len(set(names)) != len(names):
        fail("%s: a unit is listed twice" % path)
    if top not in names:
        fail("%s: the chip top %s must be listed, it takes every cell outside the units" % (path, top))
    return units, total


class UnitMap:
    def __init__(self, top, units):
        self.top = top
        self.paths = sorted((unit for unit, _, _ in units), key=len, reverse=True)
        self.leaves = {unit for unit in self.paths
                       if not any(other.startswith(unit + "/") for other in self.paths)}
        self.cache = {}

    def of(self, name):
        if name in self.cache:
            return self.cache[name]
        if ANONYMOUS.match(name):
            unit = None
        else:
            path = self.top + "/" + name.replace(".", "/")
            unit = next(unit for unit in self.paths if path.startswith(unit + "/"))
        self.cache[name] = unit
        return unit


def majority(units, unit_map):
    counts = Counter(unit for unit in units if unit is not None)
    if not counts:
        return None
    return min(counts, key=lambda unit: (-counts[unit], unit not in unit_map.leaves, unit))


def attribute(netlist, unit_map, by_loads):
    drivers = {}
    loads = defaultdict(list)
    outputs = []
    for index, (cell_type, name, pins) in enumerate(netlist.cells):
        driven = []
        for pin, nets in pins.items():
            for net in nets:
                if net is None:
                    continue
                net = netlist.resolve(net)
                if pin in OUTPUT_PINS:
                    driven.append(net)
                    drivers[net] = index
                elif pin not in GLOBAL_PINS:
                    loads[net].append(index)
        outputs.append(driven)

    unit = [None] * len(netlist.cells)
    method = [None] * len(netlist.cells)
    for index, (cell_type, name, pins) in enumerate(netlist.cells):
        unit[index] = unit_map.of(name)
        if unit[index] is not None:
            method[index] = "name"

    # Driven net names first, but only those of a leaf unit: a net between
    # units keeps the name of either side.
    for index, driven in enumerate(outputs):
        if unit[index] is None:
            named = majority([unit_map.of(net) for net in driven], unit_map)
            if named in unit_map.leaves:
                unit[index] = named
                method[index] = "driven net"

    inputs = [[netlist.resolve(net) for pin, nets in pins.items() if pin not in OUTPUT_PINS and pin not in GLOBAL_PINS
               for net in nets if net is not None] for _, _, pins in netlist.cells]

    passes = [("loads", lambda index: [unit[load] for net in outputs[index] for load in loads[net]]),
              ("inputs", lambda index: [unit[drivers[net]] for net in inputs[index] if net in drivers])]
    if not by_loads:
        passes.reverse()
    for label, neighbours in passes:
        changed = True
        while changed:
            changed = False
            found = {}
            for index in range(len(unit)):
                if unit[index] is None:
                    choice = majority(neighbours(index), unit_map)
                    if choice is not None:
                        found[index] = choice
            for index, choice in found.items():
                unit[index] = choice
                method[index] = label
                changed = True

    for index, driven in enumerate(outputs):
        if unit[index] is None:
            named = majority([unit_map.of(net) for net in driven], unit_map)
            if named is not None:
                unit[index] = named
                method[index] = "driven net"
    return unit, method


# SUMMARY

def read_summary(path):
    figures = {}
    try:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^(logic cells|flops)\s+(\d+)\s*$", line)
                if match:
                    figures[match.group(1)] = int(match.group(2))
    except OSError as error:
        fail("cannot read summary: %s" % error)
    for key in ("logic cells", "flops"):
        if key not in figures:
            fail("%s: no '%s' line" % (path, key))
    return figures


# TABLE

def write_table(path, run, top, units, total_estimate, counts, classes, methods):
    def number(value):
        return "{:,}".format(value)

    lines = [
        ".. Generated by scripts/unit_cells.py (make unit-cells). Do not edit.",
        "",
        ".. list-table:: Cells per unit, %s" % run,
        "   :header-rows: 1",
        "",
        "   * - unit (instance)",
        "     - module",
        "     - flops",
        "     - logic cells",
        "     - logic cells, by inputs",
        "     - buffers",
        "     - plan",
    ]
    rows = [(unit[len(top) + 1:] or unit, module, estimate, unit) for unit, module, estimate in units]
    if counts.get(None):
        rows.append(("no unit", "", None, None))
    for label, module, estimate, key in rows:
        figures = counts.get(key, Counter())
        lines += [
            "   * - ``%s``" % label,
            "     - %s" % ("``%s``" % module if module else ""),
            "     - %s" % number(figures["flop"]),
            "     - %s" % number(figures["logic"]),
            "     - %s" % number(figures["by inputs"]),
            "     - %s" % number(figures["buffer"]),
            "     - %s" % (number(estimate) if estimate is not None else "not given"),
        ]
    lines += [
        "   * - total",
        "     -",
        "     - %s" % number(classes["flop"]),
        "     - %s" % number(classes["logic"]),
        "     - %s" % number(classes["logic"]),
        "     - %s" % number(classes["buffer"]),
        "     - %s" % (number(total_estimate) if total_estimate is not None else "not given"),
        "",
        "Logic cells include flops, latches, inverters and clock gates, and exclude",
        "buffers (%s), ties (%s), macros (%s) and pads (%s)." % (
            number(classes["buffer"]), number(classes["tie"]), number(classes["macro"]), number(classes["pad"])),
        "Of the logic cells, %s carry their unit in their own name, %s are given the" % (
            number(methods["name"]), number(methods["driven net"])),
        "unit of the net that they drive, %s the unit that most of their loads are in," % number(methods["loads"]),
        "and %s the unit that most of their inputs come from." % number(methods["inputs"]),
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Count logic cells and flops per unit of a flat netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--estimates", required=True)
    parser.add_argument("--summary", help="synthesis summary whose logic cell and flop counts must match")
    parser.add_argument("--top", default="speke_tsr")
    parser.add_argument("--run", required=True, help="name of the synthesis run, for the table title")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    units, total_estimate = read_estimates(arguments.estimates, arguments.top)
    netlist = read_netlist(arguments.netlist, arguments.top)
    try:
        classes = Counter(cell_class(cell_type) for cell_type, _, _ in netlist.cells)
    except NetlistError as error:
        fail("%s: %s" % (arguments.netlist, error))
    if classes["logic"] + classes["flop"] + classes["latch"] == 0:
        fail("%s: no logic cells in module %s" % (arguments.netlist, arguments.top))

    unit_map = UnitMap(arguments.top, units)
    unit, method = attribute(netlist, unit_map, True)
    other, _ = attribute(netlist, unit_map, False)

    counts = defaultdict(Counter)
    methods = Counter()
    for index, (cell_type, name, pins) in enumerate(netlist.cells):
        kind = cell_class(cell_type)
        if kind in ("logic", "flop", "latch"):
            counts[unit[index]]["logic"] += 1
            counts[other[index]]["by inputs"] += 1
            methods[method[index]] += 1
        if kind in ("flop", "buffer"):
            counts[unit[index]][kind] += 1
    classes["logic"] += classes["flop"] + classes["latch"]

    named = Counter(unit[index] for index in range(len(unit)) if method[index] == "name")
    empty = [name for name, _, _ in units if named[name] == 0]
    if empty:
        fail("units that match no cell: " + ", ".join(empty))

    for key, whole in (("logic", "logic"), ("by inputs", "logic"), ("flop", "flop")):
        added = sum(figures[key] for figures in counts.values())
        if added != classes[whole]:
            fail("%s per unit add up to %d, the netlist holds %d" % (key, added, classes[whole]))
    if arguments.summary:
        summary = read_summary(arguments.summary)
        if summary["logic cells"] != classes["logic"] or summary["flops"] != classes["flop"]:
            fail("netlist holds %d logic cells and %d flops, the summary gives %d and %d" % (
                classes["logic"], classes["flop"], summary["logic cells"], summary["flops"]))

    write_table(arguments.out, arguments.run, arguments.top, units, total_estimate, counts, classes, methods)
    for name, module, estimate in units:
        print("%-28s %7d logic %6d flops" % (name, counts[name]["logic"], counts[name]["flop"]))
    if counts.get(None):
        print("%-28s %7d logic %6d flops" % ("no unit", counts[None]["logic"], counts[None]["flop"]))
    print("%-28s %7d logic %6d flops" % ("total", classes["logic"], classes["flop"]))


if __name__ == "__main__":
    main()
