import os
import re
import sys

if len(sys.argv) != 6:
    sys.exit("usage: damage.py TOP VIEWS REPORT EXPECTED OUT")
top, views, report, expected, out = sys.argv[1:]


def truncate_lef(path):
    with open(path) as file:
        text = file.read()
    cut = text.index("PIN ", len(text) // 2)
    return text[:cut]


def resize_lef(path):
    with open(path) as file:
        text = file.read()
    text, count = re.subn(r"SIZE\s+[\d.]+\s+BY", "SIZE 2800 BY", text, count=1)
    assert count == 1, "no SIZE line"
    return text


def drop_lef_pin(path):
    with open(path) as file:
        text = file.read()
    text, count = re.subn(r"\n\s*PIN status_cfg\n.*?\n\s*END status_cfg\n", "\n", text, count=1,
                          flags=re.S)
    assert count == 1, "no PIN status_cfg"
    return text


def liberty_group(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise AssertionError("unbalanced group")


def slow_clock(path):
    with open(path) as file:
        text = file.read()
    start = text.index('pin("core_clk")')
    end = liberty_group(text, start)
    group, count = re.subn(r'(minimum_period;\s*rise_constraint\(scalar\)\s*\{\s*values\(")[\d.]+',
                           r"\g<1>9.2", text[start:end], count=1)
    assert count == 1, "no minimum period at core_clk"
    return text[:start] + group + text[end:]


def drop_liberty_pin(path):
    with open(path) as file:
        text = file.read()
    start = text.index('pin("status_cfg")')
    return text[:start] + text[liberty_group(text, start):]


def slow_sdc(path):
    with open(path) as file:
        text = file.read()
    text, count = re.subn(r"(create_clock -name core_clk -period )[\d.]+", r"\g<1>9.2", text,
                          count=1)
    assert count == 1, "no core_clk"
    return text


def rename_flop(path):
    with open(path) as file:
        lines = file.readlines()
    for index, line in enumerate(lines):
        if line.startswith("  flop "):
            lines[index] = line.rstrip("\n") + "_missing\n"
            return "".join(lines)
    raise AssertionError("no flop line")


def strip_gds(path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    removed = set()
    for instance in list(top.each_inst()):
        if instance.cell.name == "sealring" or instance.cell.name.startswith("FILL_"):
            removed.add(instance.cell_index)
            instance.delete()
    assert removed, "no seal ring or fill instance"

    # Cells that lost their only parent would stand as top cells of their own.
    for index in removed:
        if layout.cell(index).parent_cells() == 0:
            layout.prune_cell(index, -1)
    return layout


# A boundary shape 66 um past the die's east edge.
def grow_gds(path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    boundary = layout.layer(189, 4)
    edge = layout.top_cell().dbbox().right
    layout.top_cell().shapes(boundary).insert(db.DBox(edge, 0, edge + 66, 10))
    return layout


# The report's LVS result counts one port fewer than the views hold.
def fewer_ports(path):
    import json
    with open(path) as file:
        report = json.load(file)
    report.setdefault("checks", {})["lvs"] = {
        "status": "pass",
        "items": [{"name": f"top/{top}", "status": "pass",
                   "text": "compared 0 instances, 0 nets and 65 ports"}],
    }
    return json.dumps(report)


# The report judged a GDS with another content.
def other_gds(path):
    import json
    with open(path) as file:
        report = json.load(file)
    layouts = [name for name in report.get("inputs", {}) if name.endswith(".gds")]
    assert layouts, "no GDS among the report's inputs"
    for name in layouts:
        report["inputs"][name] = "0" * 64
    return json.dumps(report)


# Each case damages one file, or removes one, and links the rest.
cases = {
    "view_missing": (f"{top}_shift.sdc", None),
    "lef_truncated": (f"{top}.lef", truncate_lef),
    "lef_die": (f"{top}.lef", resize_lef),
    "lef_pin": (f"{top}.lef", drop_lef_pin),
    "liberty_period": (f"{top}_slow_1p08V_125C.lib", slow_clock),
    "liberty_pin": (f"{top}_typ_1p20V_25C.lib", drop_liberty_pin),
    "spef_empty": (f"{top}_fast_1p32V_m40C.spef", lambda path: ""),
    "sdc_period": (f"{top}_func.sdc", slow_sdc),
    "chains_bad": (f"{top}_scan_chains.txt", rename_flop),
    "gds_bare": (f"{top}.gds", strip_gds),
    "gds_die": (f"{top}.gds", grow_gds),
    "report_missing": ("report.json", None),
    "report_ports": ("report.json", fewer_ports),
    "report_gds": ("report.json", other_gds),
}

# A case may stand on several lines of the list, one for each message.
with open(expected) as file:
    names = dict.fromkeys(line.split("|")[0] for line in file if line.strip())
for name in names:
    if name not in cases:
        sys.exit(f"no damage for case {name}")
    target, damage = cases[name]
    folder = os.path.join(out, name)
    os.makedirs(folder)
    files = {entry: os.path.join(views, entry) for entry in os.listdir(views) if entry != "work"}
    files["report.json"] = report
    for entry, source in files.items():
        if entry == target:
            continue
        if os.path.exists(source):
            os.symlink(os.path.abspath(source), os.path.join(folder, entry))
    if damage is not None:
        result = damage(files[target])
        if isinstance(result, str):
            with open(os.path.join(folder, target), "w") as file:
                file.write(result)
        else:
            result.write(os.path.join(folder, target))
    print(f"{name}: {target} {'damaged' if damage else 'removed'}")
