#!/usr/bin/env python3
import argparse
import fnmatch
import json
import sys

# every flop clocked from a clock gate cell takes the ungated clock and the gate's enable instead
# (ENA or SE, as the cell's latch holds it at the rising edge); the gate cell is removed
parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--hold-check", metavar="NET",
                    help="assert, while NET is high (1 for always), that every flop of the selected gates keeps its value "
                         "whenever its gate is closed")
parser.add_argument("--gate", default="*", help="gate cells to check, by name pattern")
args = parser.parse_args()
source, target = args.source, args.target
design = json.load(open(source))

GATE = "ICGx1_ASAP7_75t_R"
ONE = "1"


def parameter(value, width=32):
    return format(value, f"0{width}b")




def add_cell(cells, key, kind, widths, connections):
    parameters = {f"{port}_WIDTH": parameter(width) for port, width in widths.items()}
    for port in widths:
        if port != "Y":
            parameters[f"{port}_SIGNED"] = parameter(0)
    cells[key] = {
        "hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
        "port_directions": {port: ("output" if port == "Y" else "input") for port in connections},
        "connections": connections,
    }


converted = 0
checked = 0
for name, module in design["modules"].items():
    cells = module.get("cells", {})
    gates = {key: cell for key, cell in cells.items() if cell["type"] == GATE}
    if not gates:
        continue
    next_bit = 1 + max((bit for net in module["netnames"].values() for bit in net["bits"]
                        if isinstance(bit, int)), default=1)
    by_clock = {}
    for key, gate in gates.items():
        connections = gate["connections"]
        enable = next_bit
        next_bit += 1
        cells[f"{key}$enable"] = {
            "hide_name": 1, "type": "$or",
            "parameters": {"A_SIGNED": parameter(0), "B_SIGNED": parameter(0), "A_WIDTH": parameter(1),
                           "B_WIDTH": parameter(1), "Y_WIDTH": parameter(1)},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": connections["ENA"], "B": connections["SE"], "Y": [enable]},
        }
        by_clock[connections["GCLK"][0]] = (connections["CLK"], enable, key)
        del cells[key]
    # buffers pass a gated clock on unchanged
    grown = True
    while grown:
        grown = False
        for cell in cells.values():
            if cell["type"] in ("$buf", "$pos"):
                source_bits, result_bits = cell["connections"]["A"], cell["connections"]["Y"]
                for source_bit, result_bit in zip(source_bits, result_bits):
                    if source_bit in by_clock and result_bit not in by_clock:
                        by_clock[result_bit] = by_clock[source_bit]
                        grown = True
    for key, cell in list(cells.items()):
        if cell["type"] not in ("$dff", "$dffe"):
            continue
        clock = cell["connections"]["CLK"][0]
        if clock not in by_clock:
            continue
        parent_clock, enable, gate_name = by_clock[clock]
        cell["connections"]["CLK"] = parent_clock

        # a closed gate must find the flop's next state equal to its state
        if args.hold_check and fnmatch.fnmatchcase(gate_name, args.gate):
            if cell["type"] != "$dff":
                sys.exit(f"{name}: flop {key} has its own enable; run dffunmap first")
            check = {"bits": ["1"]} if args.hold_check == "1" else module["netnames"].get(args.hold_check)
            if check is None:
                sys.exit(f"{name}: no net {args.hold_check}")
            width = len(cell["connections"]["Q"])
            same, held = next_bit, next_bit + 1
            next_bit += 2
            add_cell(cells, f"{key}$hold_eq", "$eq", {"A": width, "B": width, "Y": 1},
                     {"A": cell["connections"]["D"], "B": cell["connections"]["Q"], "Y": [same]})
            add_cell(cells, f"{key}$hold_or", "$or", {"A": 1, "B": 1, "Y": 1},
                     {"A": [enable], "B": [same], "Y": [held]})
            cells[f"{key}$hold_assert"] = {
                "hide_name": 0, "type": "$assert", "parameters": {}, "attributes": {},
                "port_directions": {"A": "input", "EN": "input"},
                "connections": {"A": [held], "EN": check["bits"]},
            }
            checked += 1
        if cell["type"] == "$dff":
            cell["type"] = "$dffe"
            cell["parameters"]["EN_POLARITY"] = parameter(1, 1)
            cell["port_directions"]["EN"] = "input"
            cell["connections"]["EN"] = [enable]
        else:
            both = next_bit
            next_bit += 1
            polarity = int(cell["parameters"]["EN_POLARITY"], 2)
            own = cell["connections"]["EN"]
            if not polarity:
                inverted = next_bit
                next_bit += 1
                cells[f"{key}$enable_not"] = {
                    "hide_name": 1, "type": "$not",
                    "parameters": {"A_SIGNED": parameter(0), "A_WIDTH": parameter(1), "Y_WIDTH": parameter(1)},
                    "attributes": {},
                    "port_directions": {"A": "input", "Y": "output"},
                    "connections": {"A": own, "Y": [inverted]},
                }
                own = [inverted]
            cells[f"{key}$enable_and"] = {
                "hide_name": 1, "type": "$and",
                "parameters": {"A_SIGNED": parameter(0), "B_SIGNED": parameter(0), "A_WIDTH": parameter(1),
                               "B_WIDTH": parameter(1), "Y_WIDTH": parameter(1)},
                "attributes": {},
                "port_directions": {"A": "input", "B": "input", "Y": "output"},
                "connections": {"A": own, "B": [enable], "Y": [both]},
            }
            cell["parameters"]["EN_POLARITY"] = parameter(1, 1)
            cell["connections"]["EN"] = [both]
        converted += 1
    # anything else on a gated clock is a flop type this script does not know
    for key, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input" and any(bit in by_clock for bit in bits) \
                    and cell["type"].startswith("$") and cell["type"] not in ("$dff", "$dffe", "$buf", "$pos"):
                sys.exit(f"{name}: cell {key} ({cell['type']}) reads a gated clock")

json.dump(design, open(target, "w"), indent=1)
print(f"gate_enable: {converted} flops take their gate's enable")
if args.hold_check:
    print(f"gate_enable: {checked} flops checked to hold while their gate is closed")
