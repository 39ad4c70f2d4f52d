#!/usr/bin/env python3
import argparse
import json
import sys

GATE_CELL = "sg13g2_slgcp_1"
GATED_TYPES = {"$dff": "$dffe", "$adff": "$adffe"}


def fail(message):
    print(f"ideal_gates: {message}", file=sys.stderr)
    sys.exit(1)


def binary(value, width=32):
    return format(value, f"0{width}b")


def cell_inputs(cell):
    directions = cell.get("port_directions", {})
    for port, bits in cell["connections"].items():
        if directions.get(port, "input") != "output":
            for bit in bits:
                yield port, bit


def tie_port(module, name, value):
    port = module["ports"].get(name)
    if port is None:
        return False
    if port["direction"] != "input":
        fail(f"{name} is not an input")
    tied = set(port["bits"])
    del module["ports"][name]
    for cell in module["cells"].values():
        for port_name, bits in cell["connections"].items():
            cell["connections"][port_name] = [value if bit in tied else bit for bit in bits]
    for net in module["netnames"].values():
        net["bits"] = [value if bit in tied else bit for bit in net["bits"]]
    return True


def register_names(module):
    outputs = set()
    for cell in module["cells"].values():
        if cell["type"].startswith("$") and "Q" in cell["connections"] and "CLK" in cell["connections"]:
            outputs.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        bits = [bit for bit in net["bits"] if bit in outputs]
        if bits:
            names[name] = len(bits)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tie", action="append", default=[], metavar="PORT")
    parser.add_argument("--expect-gates", action="store_true")
    parser.add_argument("--registers", metavar="FILE")
    parser.add_argument("--wires", metavar="FILE")
    parser.add_argument("--strip-scope", action="append", default=[], metavar="NAME",
                        help="a generate block whose name is dropped from every path")
    parser.add_argument("--box-suffix", default="", help="added to the names of boxed modules")
    args = parser.parse_args()

    with open(args.input) as stream:
        design = json.load(stream)
    module = design["modules"].get(args.top)
    if module is None:
        fail(f"module {args.top} not found")
    # Generate block scopes that the release did not have
    if args.strip_scope:
        def stripped(name):
            return ".".join(part for part in name.split(".") if part not in args.strip_scope)
        module["netnames"] = {stripped(name): net for name, net in module["netnames"].items()}
        module["cells"] = {stripped(name): cell for name, cell in module["cells"].items()}
    cells = module["cells"]

    # Scan enable held low
    for name in args.tie:
        if not tie_port(module, name, "0") and args.expect_gates:
            fail(f"{args.top} has no input {name}")

    next_bit = 1 + max(
        [bit for cell in cells.values() for bits in cell["connections"].values() for bit in bits if isinstance(bit, int)]
        + [bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)]
    )

    # Readers of every net
    readers = {}
    for cell_name, cell in cells.items():
        for port, bit in cell_inputs(cell):
            readers.setdefault(bit, []).append((cell_name, port))
    output_bits = {bit for port in module["ports"].values() if port["direction"] != "input" for bit in port["bits"]}

    gates = [name for name, cell in cells.items() if cell["type"] == GATE_CELL]
    if args.expect_gates and not gates:
        fail(f"no clock gate ({GATE_CELL}) in {args.top}")

    moved = 0
    for gate_name in gates:
        gate = cells[gate_name]
        pins = {pin: gate["connections"][pin] for pin in ("CLK", "GATE", "SCE", "GCLK")}
        if any(len(bits) != 1 for bits in pins.values()):
            fail(f"{gate_name} has a pin that is not one bit")
        clock, enable, test_enable, gated_clock = (pins[pin][0] for pin in ("CLK", "GATE", "SCE", "GCLK"))
        if gated_clock in output_bits:
            fail(f"the gated clock of {gate_name} leaves the module")

        # The cell passes a clock edge when GATE or SCE is high before it.
        combined = next_bit
        next_bit += 1
        cells[f"{gate_name}.enable"] = {
            "hide_name": 0,
            "type": "$or",
            "parameters": {"A_SIGNED": binary(0), "A_WIDTH": binary(1), "B_SIGNED": binary(0),
                           "B_WIDTH": binary(1), "Y_WIDTH": binary(1)},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": [enable], "B": [test_enable], "Y": [combined]},
        }

        sinks = readers.get(gated_clock, [])
        if not sinks:
            fail(f"{gate_name} clocks no register")
        for cell_name, port in sinks:
            flop = cells[cell_name]
            if flop["type"] not in GATED_TYPES or port != "CLK":
                fail(f"{gate_name} drives {port} of {cell_name} ({flop['type']}), not the clock of a plain register")
            if flop["parameters"]["CLK_POLARITY"].lstrip("0") != "1":
                fail(f"{cell_name} takes the falling edge of {gate_name}")
            flop["type"] = GATED_TYPES[flop["type"]]
            flop["parameters"]["EN_POLARITY"] = binary(1, 1)
            flop["port_directions"]["EN"] = "input"
            flop["connections"]["EN"] = [combined]
            flop["connections"]["CLK"] = [clock]
            moved += 1
        del cells[gate_name]

        # The wrapper's port nets go with the cell
        prefix = gate_name.rsplit(".", 1)[0] + "." if "." in gate_name else None
        pin_bits = {clock, enable, test_enable, gated_clock}
        for net_name, net in list(module["netnames"].items()):
            if prefix and net_name.startswith(prefix) and set(net["bits"]) <= pin_bits:
                del module["netnames"][net_name]

    with open(args.output, "w") as stream:
        # Boxed units go along, so that their pins can be exposed. Kit cells
        # and macros come from their Liberty files instead.
        modules = {name: body for name, body in design["modules"].items()
                   if name != args.top and not name.startswith(("sg13g2_", "RM_"))
                   and str(body.get("attributes", {}).get("blackbox", "0")).strip("0")}
        for name in list(modules):
            modules[name + args.box_suffix] = modules.pop(name)
        for cell in module["cells"].values():
            if cell["type"] + args.box_suffix in modules:
                cell["type"] += args.box_suffix
        modules[args.top] = module
        json.dump({"creator": design.get("creator", ""), "modules": modules}, stream)

    registers = register_names(module)
    if args.registers:
        with open(args.registers, "w") as stream:
            for name, width in sorted(registers.items()):
                stream.write(f"{name} {width}\n")

    # Wires that are neither register nor port
    if args.wires:
        ports = set(module["ports"])
        with open(args.wires, "w") as stream:
            for name, net in sorted(module["netnames"].items()):
                if not net.get("hide_name") and name not in registers and name not in ports:
                    stream.write(f"{name}\n")

    bits = sum(len(cell["connections"]["Q"]) for cell in cells.values()
               if cell["type"].startswith("$") and "CLK" in cell["connections"])
    print(f"ideal_gates: {args.top}: {len(gates)} clock gates, {moved} registers moved to an enable, "
          f"{bits} register bits")


if __name__ == "__main__":
    main()
