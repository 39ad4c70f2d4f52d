#!/usr/bin/env python3
import argparse
import csv
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict, deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_cells  # noqa: E402


def fail(message):
    print("power_breakdown: " + message, file=sys.stderr)
    sys.exit(1)


# The netlist reader's own errors are reported under this script's name.
unit_cells.fail = fail

REPORT_FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "workload_ns")
INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_MW = 0.01

DECAP_CELLS = ("sg13g2_decap_", "sg13g2_fill_", "sg13g2_antennanp")
PAD_RING_CELLS = ("sg13g2_Filler", "sg13g2_Corner", "bondpad_")
BUFFER_CELLS = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")
GATE_CELLS = ("sg13g2_slgcp_",)

# Probe state index: A_MEN, A_WEN and A_REN as bits 2, 1 and 0.
SRAM_PINS = ("A_MEN", "A_WEN", "A_REN")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error.strerror or error))


def milliwatts(watts):
    return watts * 1e3


# RUN REPORT

def read_report(path):
    try:
        figures = json.loads(read_text(path))["figures"]
    except (ValueError, KeyError, TypeError):
        fail("%s: no figures object" % path)
    missing = [key for key in REPORT_FIGURES if not isinstance(figures.get(key), (int, float))]
    if missing:
        fail("%s: figures lack %s" % (path, ", ".join(missing)))
    return figures


# INSTANCE POWER

# The largest negative instance power part read as a rounding residue, in W.
ROUNDING_W = 1e-15


class Instance:
    __slots__ = ("cell", "internal", "switching", "leakage")

    def __init__(self, cell, internal, switching, leakage):
        self.cell = cell
        self.internal = internal
        self.switching = switching
        self.leakage = leakage

    @property
    def total(self):
        return self.internal + self.switching + self.leakage


def read_instances(path):
    lines = read_text(path).split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != INSTANCE_HEADER:
        fail("%s: header must be %s" % (path, " ".join(INSTANCE_HEADER)))
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6 or not fields[0] or not fields[1]:
                raise ValueError
            values = [float(field) for field in fields[2:]]
            # The power check writes a part that is zero in exact arithmetic
            # as a rounding residue of either sign (-3.6e-17 W at an antenna
            # cell of run V5). A negative part beyond that is unparsed.
            if not all(math.isfinite(value) and value >= -ROUNDING_W for value in values):
                raise ValueError
        except ValueError:
            fail("%s line %d: unparsed row: %s" % (path, number, line[:100]))
        internal, switching, leakage, total = values
        if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * total:
            fail("%s line %d: total_w of %s is not the sum of its three parts" % (path, number, fields[0]))
        if fields[0] in rows:
            fail("%s line %d: %s is listed twice" % (path, number, fields[0]))
        rows[fields[0]] = Instance(fields[1], internal, switching, leakage)
    if not rows:
        fail("%s: no instances" % path)
    return rows


# SIMULATION COUNTS

GATE_LINE = re.compile(r"^POWER gate (.+)\.gate_probe at ([0-9.]+) cycles (\d+) gate (\d+) sce (\d+) enabled (\d+) "
                       r"pulses (\d+)$")
SRAM_LINE = re.compile(r"^POWER sram (.+)\.sram_probe at ([0-9.]+) unknown (\d+) states((?: \d+){8})$")


def count_key(name):
    return name.replace("\\", "").replace(" ", "").replace("/", ".")


def read_counts(path, scope):
    gates = {}
    srams = {}
    ends = set()
    last = None
    prefix = scope + "."
    for number, line in enumerate(read_text(path).split("\n"), 1):
        line = line.rstrip()
        if line == "BENCH FAIL":
            fail("%s: the simulation reports BENCH FAIL at line %d" % (path, number))
        if line.startswith("POWER "):
            gate = GATE_LINE.match(line)
            sram = SRAM_LINE.match(line)
            match = gate or sram
            if not match or not match.group(1).startswith(prefix):
                fail("%s line %d: unparsed count line: %s" % (path, number, line[:100]))
            key = count_key(match.group(1)[len(prefix):])
            ends.add(float(match.group(2)))
            if gate:
                gates[key] = dict(zip(("cycles", "gate", "sce", "enabled", "pulses"),
                                      (int(value) for value in gate.groups()[2:])))
            else:
                srams[key] = {"unknown": int(sram.group(3)), "states": [int(value) for value in sram.group(4).split()]}
            continue
        if line.strip() and "warning:" not in line and not line.startswith("- "):
            last = line.strip()
    if last != "BENCH PASS":
        fail("%s: the simulation did not end in BENCH PASS (its last line is %r)" % (path, last))
    if not gates and not srams:
        fail("%s: no count lines" % path)
    if len(ends) != 1:
        fail("%s: the counters stopped at different times: %s ns" % (path, ", ".join("%.3f" % end for end in sorted(ends))))
    return gates, srams, ends.pop()


# LAYOUT COMPONENTS

def read_components(path):
    components = {}
    inside = False
    try:
        with open(path) as handle:
            for line in handle:
                if not inside:
                    inside = line.startswith("COMPONENTS ")
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                words = line.split()
                if words and words[0] == "-":
                    if len(words) < 3:
                        fail("%s: unparsed component: %s" % (path, line.strip()[:100]))
                    components[words[1].replace("\\", "")] = words[2]
    except OSError as error:
        fail("cannot read %s: %s" % (path, error.strerror or error))
    if not inside:
        fail("%s: no COMPONENTS section" % path)
    return components


def physical_only(master):
    return master.startswith(DECAP_CELLS + PAD_RING_CELLS)


# SPARE CELLS

def read_spares(path):
    rows = [line for line in read_text(path).split("\n") if line.strip() and not line.startswith("#")]
    reader = csv.DictReader(rows)
    if not reader.fieldnames or not {"instance", "master", "state"} <= set(reader.fieldnames):
        fail("%s: needs columns instance, master and state" % path)
    return {row["instance"]: row["master"] for row in reader if row["state"] == "spare"}


# SRAM LIBERTY

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind, argument=None):
        return [group for group in self.groups
                if group.kind == kind and (argument is None or group.arguments[:1] == [argument])]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group("file", [])
    stack = [root]
    position = 0
    try:
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                stack.pop()
                position += 1
                continue
            if token == ";":
                position += 1
                continue
            name = token
            following = tokens[position + 1]
            if following == ":":
                stack[-1].attributes[name] = unquote(tokens[position + 2])
                position += 3
                continue
            if following != "(":
                raise ValueError("unexpected %r after %s" % (following, name))
            close = tokens.index(")", position)
            arguments = [unquote(value) for value in tokens[position + 2:close] if value != ","]
            position = close + 1
            if position < len(tokens) and tokens[position] == "{":
                group = Group(name, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes[name] = arguments
    except (ValueError, IndexError) as error:
        fail("%s: unparsed Liberty near token %d: %s" % (path, position, error))
    return root


WHEN_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'&*|+()])")


def when_function(text):
    tokens = []
    position = 0
    while position < len(text.strip()):
        match = WHEN_TOKEN.match(text, position)
        if not match:
            raise ValueError("unparsed when %r" % text)
        tokens.append(match.group(1))
        position = match.end()
    tokens = [token for token in tokens if token]

    def expression(index):
        value, index = term(index)
        while index < len(tokens) and tokens[index] in ("|", "+"):
            other, index = term(index + 1)
            value = (lambda left, right: lambda state: left(state) or right(state))(value, other)
        return value, index

    def term(index):
        value, index = factor(index)
        while index < len(tokens) and tokens[index] not in ("|", "+", ")"):
            if tokens[index] in ("&", "*"):
                index += 1
            other, index = factor(index)
            value = (lambda left, right: lambda state: left(state) and right(state))(value, other)
        return value, index

    def factor(index):
        if tokens[index] == "!":
            value, index = factor(index + 1)
            return (lambda inner: lambda state: not inner(state))(value), index
        if tokens[index] == "(":
            value, index = expression(index + 1)
            if tokens[index] != ")":
                raise ValueError("unbalanced when %r" % text)
            index += 1
        elif tokens[index] in ("0", "1"):
            value = (lambda constant: lambda state: constant)(tokens[index] == "1")
            index += 1
        elif re.match(r"[A-Za-z_]", tokens[index]):
            pin = tokens[index]
            if pin not in SRAM_PINS:
                raise ValueError("when %r names %s" % (text, pin))
            value = (lambda bit: lambda state: bool(state >> bit & 1))(2 - SRAM_PINS.index(pin))
            index += 1
        else:
            raise ValueError("unparsed when %r" % text)
        while index < len(tokens) and tokens[index] == "'":
            value = (lambda inner: lambda state: not inner(state))(value)
            index += 1
        return value, index

    function, end = expression(0)
    if end != len(tokens):
        raise ValueError("unparsed when %r" % text)
    return function


def scalar(group, path, cell):
    values = group.attributes.get("values")
    try:
        numbers = [float(value) for entry in values for value in entry.split(",")]
    except (TypeError, ValueError):
        numbers = []
    if len(numbers) != 1:
        fail("%s: %s of A_CLK in %s is not one value" % (path, group.kind, cell))
    return numbers[0]


def read_sram_energies(paths, macros):
    energies = {}
    for path in paths:
        library = parse_liberty(path).find("library")
        for cell in library[0].find("cell") if library else []:
            name = cell.arguments[0] if cell.arguments else ""
            if name not in macros:
                continue
            clock = cell.find("pin", "A_CLK")
            if len(clock) != 1:
                fail("%s: %s has no pin A_CLK" % (path, name))
            states = [None] * 8
            for group in clock[0].find("internal_power"):
                when = group.attributes.get("when")
                if not isinstance(when, str):
                    fail("%s: an internal_power group of A_CLK in %s has no when" % (path, name))
                try:
                    test = when_function(when)
                except ValueError as error:
                    fail("%s: %s" % (path, error))
                rise = group.find("rise_power")
                fall = group.find("fall_power")
                energy = (scalar(rise[0], path, name) if rise else 0.0) + (scalar(fall[0], path, name) if fall else 0.0)
                for state in range(8):
                    if test(state):
                        if states[state] is not None:
                            fail("%s: two internal_power groups of A_CLK in %s hold the state %s" % (
                                path, name, state_text(state)))
                        states[state] = (when, energy)
            energies[name] = {"path": path, "states": states}
    missing = sorted(set(macros) - set(energies))
    if missing:
        fail("no Liberty file among %s holds %s" % (" ".join(paths), ", ".join(missing)))
    return energies


def state_text(state):
    return " ".join(("" if state >> (2 - bit) & 1 else "!") + pin for bit, pin in enumerate(SRAM_PINS))


# CLOCK TRACE

def sink_kind(cell_type, pin):
    kind = unit_cells.cell_class(cell_type)
    if kind == "flop" and pin == "CLK":
        return "flop"
    if kind == "latch" and pin in ("GATE", "GATE_N"):
        return "latch"
    if kind == "macro" and pin == "A_CLK":
        return "sram"
    return "other"


def trace_clocks(netlist, clocks):
    loads = defaultdict(list)
    outputs = []
    for index, (cell_type, name, pins) in enumerate(netlist.cells):
        driven = []
        for pin, nets in pins.items():
            for net in nets:
                if net is None:
                    continue
                net = netlist.resolve(net)
                if pin in unit_cells.OUTPUT_PINS:
                    driven.append(net)
                else:
                    loads[net].append((index, pin))
        outputs.append(driven)

    role = {}
    root = {}
    sinks = []
    queue = deque()
    for clock in clocks:
        if not loads.get(clock):
            fail("clock port %s drives nothing in the netlist" % clock)
        queue.append((clock, clock, None))
    while queue:
        net, clock, gate = queue.popleft()
        for index, pin in loads[net]:
            cell_type = netlist.cells[index][0]
            if cell_type.startswith("sg13g2_IOPadIn") and pin == "pad":
                kind = "pad"
            elif cell_type.startswith(BUFFER_CELLS) and pin == "A":
                kind = "buffer"
            elif cell_type.startswith(GATE_CELLS) and pin == "CLK":
                kind = "gate"
            else:
                sinks.append((index, pin, sink_kind(cell_type, pin), clock, gate))
                continue
            if index in role:
                if root[index] != clock:
                    fail("%s is reached from both %s and %s" % (netlist.cells[index][1], root[index], clock))
                continue
            role[index] = kind
            root[index] = clock
            below = index if kind == "gate" else gate
            for driven in outputs[index]:
                queue.append((driven, clock, below))
    return role, root, sinks


# UNITS

class LayoutUnitMap(unit_cells.UnitMap):
    # Cells and nets that the layout flow added have flat names (rebuffer, net
    # and the like) that say nothing of their unit, so they are placed by
    # their neighbours as unnamed synthesis cells are.
    def of(self, name):
        if "/" not in name:
            return None
        return super().of(name)


# TABLES

def figure(value):
    return "%.2f" % value


def percent(part, whole, digits=1):
    return ("%%.%df %%%%" % digits) % (100.0 * part / whole) if whole else "n/a"


def list_table(title, header, rows):
    lines = [".. list-table:: %s" % title, "   :header-rows: 1", ""]
    for row in [header] + rows:
        for column, cell in enumerate(row):
            lines.append(("   * - %s" if column == 0 else "     - %s") % cell if cell != "" else
                         ("   * -" if column == 0 else "     -"))
    lines.append("")
    return lines


def paragraph(text):
    words = text.split()
    lines = []
    current = ""
    for word in words:
        if current and len(current) + 1 + len(word) > 78:
            lines.append(current)
            current = word
        else:
            current = word if not current else current + " " + word
    if current:
        lines.append(current)
    return lines + [""]


def short(unit, top):
    return unit[len(top) + 1:] if unit.startswith(top + "/") else unit


def check_sum(label, rows_mw, expected_mw, name):
    if abs(rows_mw - expected_mw) > TOLERANCE_MW:
        fail("rows %s add up to %.2f mW, the run's %s is %.2f mW" % (label, rows_mw, name, expected_mw))


def main():
    parser = argparse.ArgumentParser(description="Break a routed layout's power down by unit and by kind.")
    parser.add_argument("--report", required=True, help="report.json of the power run")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of the power run")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="the layout's DEF, for cells the netlist omits")
    parser.add_argument("--counts", required=True, help="log of the workload simulation with the probes' counts")
    parser.add_argument("--estimates", required=True, help="unit list")
    parser.add_argument("--spares", required=True, help="spare cell table")
    parser.add_argument("--liberty", required=True, nargs="+", help="typical-corner Liberty of each SRAM macro")
    parser.add_argument("--clocks", required=True, help="clock ports, separated by spaces")
    parser.add_argument("--scope", default="tsr_tb.dut", help="the design's instance in the simulation")
    parser.add_argument("--top", default="speke_tsr")
    parser.add_argument("--run", required=True, help="name of the power run, for the titles")
    parser.add_argument("--out", required=True)
    parser.add_argument("--gates", required=True, help="CSV of every clock gate")
    arguments = parser.parse_args()
    top = arguments.top

    # INPUTS
    figures = read_report(arguments.report)
    power_mw = figures["power_mw"]
    workload_ns = figures["workload_ns"]
    instances = read_instances(arguments.instances)
    gate_counts, sram_counts, end_ns = read_counts(arguments.counts, arguments.scope)
    if abs(end_ns - workload_ns) > 1e-3 * workload_ns:
        fail("%s: the counted run ends at %.3f ns, the power run lasts %.3f ns" % (arguments.counts, end_ns, workload_ns))
    units, _ = unit_cells.read_estimates(arguments.estimates, top)
    netlist = unit_cells.read_netlist(arguments.netlist, top)
    try:
        classes = [unit_cells.cell_class(cell_type) for cell_type, _, _ in netlist.cells]
    except unit_cells.NetlistError as error:
        fail("%s: %s" % (arguments.netlist, error))
    components = read_components(arguments.layout)
    spares = read_spares(arguments.spares)

    # NETLIST, LAYOUT AND POWER ROWS AGREE
    # Every row must be a netlist cell of the same master, or a physical cell
    # that only the DEF carries, and every netlist cell and DEF component
    # must have a row.
    cells = {name: index for index, (_, name, _) in enumerate(netlist.cells)}
    for name, row in instances.items():
        if name in cells:
            cell_type = netlist.cells[cells[name]][0]
            if cell_type != row.cell:
                fail("%s: %s is %s there and %s in the netlist" % (arguments.instances, name, row.cell, cell_type))
        elif name in components:
            if components[name] != row.cell:
                fail("%s: %s is %s there and %s in the DEF" % (arguments.instances, name, row.cell, components[name]))
            if not physical_only(row.cell):
                fail("%s: %s (%s) is in the DEF but not in the netlist" % (arguments.instances, name, row.cell))
        else:
            fail("%s: instance %s is in neither the netlist nor the DEF" % (arguments.instances, name))
    missing = [name for name in cells if name not in instances] + \
              [name for name in components if name not in instances and name not in cells]
    if missing:
        fail("%s: %d cells of the netlist and DEF have no row, the first is %s" % (
            arguments.instances, len(missing), missing[0]))
    for name, master in spares.items():
        if name not in cells or netlist.cells[cells[name]][0] != master:
            fail("%s: spare cell %s (%s) is not in the netlist as that master" % (arguments.spares, name, master))

    # CLOCK TRACE
    clocks = arguments.clocks.split()
    role, root, sinks = trace_clocks(netlist, clocks)
    gate_of = {index: gate for index, pin, kind, clock, gate in sinks if kind == "flop"}

    # UNIT OF EACH CELL
    unit_map = LayoutUnitMap(top, units)
    unit, _ = unit_cells.attribute(netlist, unit_map, True)

    # ROWS BY UNIT AND BY KIND
    unit_rows = defaultdict(Counter)
    kind_rows = defaultdict(Counter)
    srams = []
    for name, row in instances.items():
        index = cells.get(name)
        if index is None:
            where = "decap" if row.cell.startswith(DECAP_CELLS) else "pads"
            kind = where
        elif index in role:
            where = "clock"
            kind = "clock " + role[index]
        elif name in spares:
            where = kind = "spare"
        elif classes[index] == "pad":
            where = kind = "pads"
        else:
            where = unit[index]
            kind = {"flop": "sequential", "latch": "sequential", "macro": "sram"}.get(classes[index], "combinational")
            if kind == "sram":
                srams.append(name)
                kind = "sram " + name

        figures_w = unit_rows[where]
        figures_w["cells"] += 1
        figures_w["total"] += row.total
        figures_w[kind.split(" ")[0]] += row.total
        if kind == "sequential" and classes[index] == "flop":
            figures_w["flops"] += 1

        target = kind_rows["clock wire" if kind.startswith("clock ") else kind]
        if kind.startswith("clock "):
            target["switching"] += row.switching
            target["cells"] += 1
            own = kind_rows[kind]
            own["cells"] += 1
            own["internal"] += row.internal
            own["leakage"] += row.leakage
        else:
            target["cells"] += 1
            target["internal"] += row.internal
            target["switching"] += row.switching
            target["leakage"] += row.leakage

    # SUMS
    by_unit_mw = milliwatts(sum(figures_w["total"] for figures_w in unit_rows.values()))
    check_sum("by unit", by_unit_mw, power_mw, "power_mw")
    by_kind = {key: milliwatts(sum(figures_w[key] for figures_w in kind_rows.values()))
               for key in ("internal", "switching", "leakage")}
    check_sum("by kind", sum(by_kind.values()), power_mw, "power_mw")
    for key in ("internal", "switching", "leakage"):
        check_sum("by kind in the %s column" % key, by_kind[key], figures["%s_power_mw" % key], "%s_power_mw" % key)

    # GATE COUNTS
    gates = sorted((index for index, kind in role.items() if kind == "gate"), key=lambda index: netlist.cells[index][1])
    flops_behind = Counter(gate for gate in gate_of.values() if gate is not None)
    gate_records = []
    for index in gates:
        name = netlist.cells[index][1]
        counts = gate_counts.pop(count_key(name), None)
        if counts is None:
            fail("%s: no counts for clock gate %s" % (arguments.counts, name))
        if counts["cycles"] == 0:
            fail("%s: clock gate %s saw no clock edge" % (arguments.counts, name))
        row = instances[name]
        gate_records.append({
            "gate": name, "unit": short(unit[index] or "no unit", top),
            "group": re.sub(r"\[\d+\]", "[*]", name), "clock": root[index], "flops": flops_behind[index],
            "cycles": counts["cycles"], "gate_cycles": counts["gate"], "sce_cycles": counts["sce"],
            "enabled": counts["enabled"], "pulses": counts["pulses"], "duty": counts["gate"] / counts["cycles"],
            "sce_share": counts["sce"] / counts["cycles"], "power": milliwatts(row.total)})
    for index, (cell_type, name, _) in enumerate(netlist.cells):
        if cell_type.startswith(GATE_CELLS) and index not in role:
            fail("clock gate %s is on no traced clock" % name)

    # SRAM COUNTS
    macros = sorted({netlist.cells[cells[name]][0] for name in srams})
    energies = read_sram_energies(arguments.liberty, macros)
    sram_records = []
    for name in sorted(srams):
        counts = sram_counts.pop(count_key(name), None)
        if counts is None:
            fail("%s: no counts for SRAM %s" % (arguments.counts, name))
        macro = netlist.cells[cells[name]][0]
        states = counts["states"]
        table = energies[macro]["states"]
        energy = sum(count * (table[state][1] if table[state] else 0.0) for state, count in enumerate(states))
        row = instances[name]
        sram_records.append({
            "sram": name, "macro": macro, "cycles": sum(states) + counts["unknown"], "unknown": counts["unknown"],
            "enabled": sum(count for state, count in enumerate(states) if state & 4),
            "read": sum(count for state, count in enumerate(states) if state & 5 == 5),
            "write": sum(count for state, count in enumerate(states) if state & 6 == 6),
            "both": states[7], "energy_pj": energy, "power": energy / workload_ns,
            "command_internal": milliwatts(row.internal), "command_total": milliwatts(row.total)})
    strays = sorted(gate_counts) + sorted(sram_counts)
    if strays:
        fail("%s: counts for %s, which is no clock gate or SRAM of the netlist" % (arguments.counts, strays[0]))

    write_csv(arguments.gates, gate_records)
    write_table(arguments, figures, netlist, classes, units, unit_rows, kind_rows, srams, spares, role, root, sinks,
                gate_of, unit, gate_records, sram_records, energies, macros, end_ns)

    print("power by unit %.2f mW, by kind %.2f mW, run %.2f mW" % (by_unit_mw, sum(by_kind.values()), power_mw))
    print("%d clock gates, %d SRAMs counted over %.3f ns" % (len(gate_records), len(sram_records), end_ns))


def write_csv(path, records):
    columns = ["gate", "unit", "group", "clock", "flops", "cycles", "gate_cycles", "gate_duty", "sce_cycles",
               "sce_share", "enabled_cycles", "gclk_pulses"]
    try:
        with open(path, "w", newline="") as handle:
            handle.write("# Generated by scripts/power_breakdown.py (make power-breakdown). Do not edit.\n")
            writer = csv.writer(handle)
            writer.writerow(columns)
            for record in records:
                writer.writerow([record["gate"], record["unit"], record["group"], record["clock"], record["flops"],
                                 record["cycles"], record["gate_cycles"], "%.6f" % record["duty"],
                                 record["sce_cycles"], "%.6f" % record["sce_share"], record["enabled"],
                                 record["pulses"]])
    except OSError as error:
        fail("cannot write %s: %s" % (path, error.strerror or error))


def write_table(arguments, figures, netlist, classes, units, unit_rows, kind_rows, srams, spares, role, root, sinks,
                gate_of, unit, gate_records, sram_records, energies, macros, end_ns):
    top = arguments.top
    power_mw = figures["power_mw"]
    workload_ns = figures["workload_ns"]
    title = "Power breakdown, %s" % arguments.run
    lines = [".. Generated by scripts/power_breakdown.py (make power-breakdown). Do not edit.", "",
             title, "=" * len(title), ""]
    lines += paragraph(
        "The power run gives %.2f mW over its workload of {:,.2f} ns, at the typical corner. Every figure "
        "here is a sum of that run's instance rows, so each table adds up to the run's total. Every row is "
        "a cell of the routed netlist with the same master, or a decap, fill, antenna or pad ring cell that "
        "only the DEF holds, and every netlist cell and DEF component has a row. The clock gate "
        "and SRAM counts come from our own simulation of the same workload on the routed netlist, with "
        "counters bound into every clock gate and SRAM, which ran for {:,.2f} ns.".format(workload_ns, end_ns)
        % power_mw)

    # BY UNIT
    lines += ["Power by unit", "-------------", ""]
    rows = []
    order = [(short(name, top), name) for name, _, _ in units]
    order += [("no unit", None)] if None in unit_rows else []
    order += [("clock network", "clock"), ("pads", "pads"), ("spare cells", "spare"),
              ("decap, fill and antenna cells", "decap")]
    for label, key in order:
        figures_w = unit_rows.get(key, Counter())
        is_unit = key not in ("clock", "pads", "spare", "decap")
        rows.append(["``%s``" % label if is_unit and key else label, "{:,}".format(figures_w["cells"]),
                     "{:,}".format(figures_w["flops"]) if is_unit else "",
                     figure(milliwatts(figures_w["sequential"])) if is_unit else "",
                     figure(milliwatts(figures_w["combinational"])) if is_unit else "",
                     figure(milliwatts(figures_w["sram"])) if is_unit else "",
                     figure(milliwatts(figures_w["total"])), percent(milliwatts(figures_w["total"]), power_mw)])
    total_w = sum(figures_w["total"] for figures_w in unit_rows.values())
    rows.append(["total", "{:,}".format(sum(figures_w["cells"] for figures_w in unit_rows.values())),
                 "{:,}".format(sum(figures_w["flops"] for figures_w in unit_rows.values())),
                 figure(milliwatts(sum(figures_w["sequential"] for figures_w in unit_rows.values()))),
                 figure(milliwatts(sum(figures_w["combinational"] for figures_w in unit_rows.values()))),
                 figure(milliwatts(sum(figures_w["sram"] for figures_w in unit_rows.values()))),
                 figure(milliwatts(total_w)), percent(milliwatts(total_w), power_mw)])
    lines += list_table("Power by unit in mW, %s" % arguments.run,
                        ["unit", "cells", "flops", "sequential", "combinational", "SRAMs", "total", "share"],
                        rows)
    lines += paragraph(
        "Sequential power is that of the flops and latches, clock pins included. A cell belongs to the unit "
        "in its own name. Cells that the layout flow added (buffers for "
        "fanout, slew, hold and scan enable, named without a hierarchy) take the unit that most of their "
        "loads are in, and else that of their inputs, as the cell count per unit does for synthesis. "
        "The clock network, the pads, the spare cells and the physical cells stand apart, and are "
        "not counted in any unit. The flop counts leave out the spare flops. The scan enable buffers load "
        "only SCE pins, which say nothing of a unit, so they fall to the chip top.")

    # BY KIND
    lines += ["Power by kind", "-------------", ""]
    rows = []
    labels = [("clock pad", "clock network: clock input pads"),
              ("clock buffer", "clock network: buffers and inverters"),
              ("clock gate", "clock network: clock gates"),
              ("clock wire", "clock network: clock wire (switching of the clock nets)"),
              ("sequential", "flops and latches"),
              ("combinational", "combinational cells, data buffers and ties")]
    labels += [("sram " + name, "SRAM ``%s``" % name) for name in sorted(srams)]
    labels += [("pads", "pads, signal and supply, and the pad ring"), ("spare", "spare cells"),
               ("decap", "decap, fill and antenna cells")]
    for key, label in labels:
        figures_w = kind_rows.get(key, Counter())
        total = figures_w["internal"] + figures_w["switching"] + figures_w["leakage"]
        rows.append([label, "{:,}".format(figures_w["cells"]), figure(milliwatts(figures_w["internal"])),
                     figure(milliwatts(figures_w["switching"])), figure(milliwatts(figures_w["leakage"])),
                     figure(milliwatts(total)), percent(milliwatts(total), power_mw)])
    columns = {key: sum(figures_w[key] for figures_w in kind_rows.values()) for key in ("internal", "switching", "leakage")}
    rows.append(["total", "", figure(milliwatts(columns["internal"])), figure(milliwatts(columns["switching"])),
                 figure(milliwatts(columns["leakage"])), figure(milliwatts(sum(columns.values()))),
                 percent(milliwatts(sum(columns.values())), power_mw)])
    lines += list_table("Power by kind in mW, %s" % arguments.run,
                        ["kind", "cells", "internal", "switching", "leakage", "total", "share"], rows)
    clock_mw = milliwatts(sum(kind_rows[key]["internal"] + kind_rows[key]["switching"] + kind_rows[key]["leakage"]
                              for key in ("clock pad", "clock buffer", "clock gate", "clock wire")))
    spare = kind_rows.get("spare", Counter())
    lines += paragraph(
        "The switching power of a net is booked to the cell that drives it, so the clock wire row holds the "
        "switching power of every net that a clock pad, clock buffer, inverter or gate drives, and the "
        "cells' own rows hold only their internal and leakage power. The internal power of the flops "
        "includes that of their clock pins. The clock network comes to %.2f mW here, against the run's own "
        "clock group of %.2f mW. The spare flops are clocked by the core clock tree, so the spare cells draw "
        "%.2f mW, of which %.2f mW is internal power." % (
            clock_mw, figures.get("clock_power_mw", float("nan")),
            milliwatts(spare["internal"] + spare["switching"] + spare["leakage"]), milliwatts(spare["internal"])))

    # CLOCK TRACE
    lines += ["Clock trace", "-----------", ""]
    lines += paragraph(
        "The clock network is found by tracing the netlist from each clock port. The trace enters the "
        "input pad at its pad pin and leaves it at its core output, passes through every buffer, "
        "inverter and delay cell at its A input and through every clock gate at its CLK input, and stops "
        "at any other pin. Flop clock pins, latch enables and SRAM clock pins are the expected ends. "
        "Any other pin that a clock reaches is listed as another load. A flop is behind a clock gate when "
        "the trace passed a gate on the way to it.")
    rows = []
    per_clock = {clock: Counter() for clock in arguments.clocks.split()}
    for index, kind in role.items():
        per_clock[root[index]][kind] += 1
    for index, pin, kind, clock, gate in sinks:
        per_clock[clock][kind] += 1
        if kind == "flop" and gate is not None:
            per_clock[clock]["gated"] += 1
    others = Counter((netlist.cells[index][0], pin) for index, pin, kind, clock, gate in sinks if kind == "other")
    for clock, counts in per_clock.items():
        rows.append(["``%s``" % clock] + ["{:,}".format(counts[key]) for key in
                                          ("pad", "buffer", "gate", "flop", "gated", "latch", "sram", "other")])
    lines += list_table("Clock trace of the netlist, %s" % arguments.run,
                        ["clock port", "pads", "buffers and inverters", "clock gates", "flop clock pins",
                         "of which behind a gate", "latch enables", "SRAM clock pins", "other loads"], rows)
    if others:
        lines += paragraph("The other loads are: %s." % ", ".join(
            "%d %s pins %s" % (count, cell_type, pin) for (cell_type, pin), count in sorted(others.items())))
    flops_total = sum(1 for kind in classes if kind == "flop")
    traced = sum(1 for index, pin, kind, clock, gate in sinks if kind == "flop")
    if traced != flops_total:
        lines += paragraph("Of the netlist's %d flops, %d have a clock pin on a traced clock." % (flops_total, traced))

    # CLOCK GATING
    lines += ["Clock gating", "------------", ""]
    lines += paragraph(
        "The enable duty of a gate is the share of its clock's rising edges at which its GATE input was "
        "high, taken as the value held while the clock was low. SCE is the scan enable of the gate. Both "
        "are counted over the whole workload run, reset included, as the power run takes it. The flops "
        "of a gate are those whose clock comes from its GCLK output. The flop-weighted duty of a unit is "
        "the share of its gated flops' clock edges that the gates pass.")
    rows = []
    by_unit = defaultdict(list)
    for record in gate_records:
        by_unit[record["unit"]].append(record)
    for name, _, _ in units:
        label = short(name, top)
        flops = [index for index, kind in enumerate(classes)
                 if kind == "flop" and unit[index] == name and netlist.cells[index][1] not in spares]
        gated = sum(1 for index in flops if gate_of.get(index) is not None)
        records = by_unit.get(label, [])
        weighted = sum(record["flops"] * record["duty"] for record in records)
        weight = sum(record["flops"] for record in records)
        rows.append(["``%s``" % label, "{:,}".format(len(flops)), "{:,}".format(gated), percent(gated, len(flops)),
                     len(records), percent(weighted, weight, 3) if weight else ""])
    lines += list_table("Flops behind a clock gate per unit, %s" % arguments.run,
                        ["unit", "flops", "behind a gate", "share", "gates", "flop-weighted duty"], rows)

    groups = defaultdict(list)
    for record in gate_records:
        groups[(record["unit"], record["group"])].append(record)
    rows = []
    for (unit_label, group), records in sorted(groups.items()):
        duties = [record["duty"] for record in records]
        flops = [record["flops"] for record in records]
        rows.append(["``%s``" % group, records[0]["clock"], len(records),
                     "%d to %d" % (min(flops), max(flops)) if min(flops) != max(flops) else str(min(flops)),
                     percent(min(duties), 1, 3), percent(sum(duties) / len(duties), 1, 3), percent(max(duties), 1, 3),
                     percent(max(record["sce_share"] for record in records), 1, 3),
                     figure(sum(record["power"] for record in records))])
    lines += list_table("Clock gates by group, %s" % arguments.run,
                        ["gates", "clock", "count", "flops each", "duty min", "duty mean", "duty max",
                         "SCE share max", "gate cells, mW"], rows)
    mismatched = sum(1 for record in gate_records if record["pulses"] != record["enabled"])
    lines += paragraph(
        "Every gate's count of GCLK pulses %s its count of enabled edges. The full list of the %d gates, "
        "with their counts, stands in %s beside this file." % (
            "equals" if mismatched == 0 else "differs for %d gates from" % mismatched, len(gate_records),
            os.path.basename(arguments.gates)))

    # SRAM ACCESSES
    lines += ["SRAM accesses", "-------------", ""]
    lines += paragraph(
        "Each SRAM's clock cycles are split by the levels of A_MEN, A_WEN and A_REN at the rising edge of "
        "A_CLK, taken jointly, so that a cycle with both enables high is counted once as a read and write. "
        "The energy of a cycle is the rise_power of the internal_power group on A_CLK whose when condition "
        "holds in that state, from the typical-corner Liberty below. We use all eight of these groups, "
        "and none of the internal_power groups of the other pins, which give energy per toggle of the "
        "address, data, mask and enable pins and would need toggle counts that the probes do not take.")
    rows = []
    for state in range(8):
        when = next((energies[macro]["states"][state][0] for macro in macros if energies[macro]["states"][state]), "")
        rows.append(["``%s``" % state_text(state), "``%s``" % when] +
                     ["%.4f" % energies[macro]["states"][state][1] if energies[macro]["states"][state] else "no group"
                      for macro in macros])
    lines += list_table("Energy per A_CLK rising edge in pJ, typical corner",
                        ["state", "when"] + ["``%s``" % macro for macro in macros], rows)
    lines += paragraph("The files are %s." % ", ".join(
        "``%s``" % os.path.basename(energies[macro]["path"]) for macro in macros))
    rows = []
    for record in sram_records:
        factor = record["power"] / record["command_internal"] if record["command_internal"] else float("inf")
        rows.append(["``%s``" % short(record["sram"], top), "{:,}".format(record["cycles"]),
                     "{:,}".format(record["enabled"]), "{:,}".format(record["read"]),
                     "{:,}".format(record["write"]), "{:,}".format(record["both"]), "{:,}".format(record["unknown"]),
                     figure(record["power"]), figure(record["command_internal"]), figure(record["command_total"]),
                     "%.1f" % factor if math.isfinite(factor) else "no figure"])
    total = {key: sum(record[key] for record in sram_records) for key in ("power", "command_internal", "command_total")}
    rows.append(["total", "", "", "", "", "", "", figure(total["power"]), figure(total["command_internal"]),
                 figure(total["command_total"]),
                 "%.1f" % (total["power"] / total["command_internal"]) if total["command_internal"] else ""])
    lines += list_table("SRAM cycles and power, %s" % arguments.run,
                        ["SRAM", "cycles", "enabled", "read", "write", "read and write", "unknown",
                         "from counts, mW", "run's internal, mW", "run's total, mW",
                         "from counts over run's internal"], rows)
    lines += paragraph(
        "The power from counts is the energy of the counted cycles over the workload's {:,.2f} ns. The run's "
        "internal power also holds the pins' toggle energy that is left out here, so the factor in the last "
        "column understates the gap on the clock pin alone. Cycles marked unknown had a control pin at X at "
        "the edge, before reset, and carry no energy.".format(workload_ns))

    try:
        with open(arguments.out, "w") as handle:
            handle.write("\n".join(lines))
    except OSError as error:
        fail("cannot write %s: %s" % (arguments.out, error.strerror or error))


if __name__ == "__main__":
    main()
