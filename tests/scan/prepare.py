import argparse
import re
import sys

CHAINS = 16

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("report")
parser.add_argument("out_dir")
parser.add_argument("--break", dest="broken", type=int)
parser.add_argument("--full", action="store_true")
parser.add_argument("--models", nargs="+", required=True)
args = parser.parse_args()


def fail(message):
    print(f"scan_shift: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# chain report
with open(args.report) as handle:
    lines = handle.read().splitlines()
if not lines or lines[0].split() != ["chain", "flops", "first", "last"]:
    fail(f"{args.report}: no header line")
chains = []
lockup = None
for number, line in enumerate(lines[1:], start=2):
    fields = line.split()
    if len(fields) == 4 and fields[0].isdigit() and fields[1].isdigit() and int(fields[0]) == len(chains):
        chains.append((int(fields[1]), plain(fields[2]), plain(fields[3])))
    elif len(fields) == 4 and fields[0] == "lockup" and fields[2] == "after" and lockup is None:
        lockup = (plain(fields[1]), plain(fields[3]))
    else:
        fail(f"{args.report} line {number} unparsed: {line}")
if len(chains) != CHAINS:
    fail(f"{args.report}: {len(chains)} chains, expected {CHAINS}")
if lockup is None:
    fail(f"{args.report}: no lockup line")

# instances
with open(args.netlist) as handle:
    text = handle.read()
text = re.sub(r"^( \w+)_ASAP7_75t_(?:L|SL) ", r"\1_ASAP7_75t_R ", text, flags=re.M)
statement = re.compile(r"^ (\w+) (\\\S+ |\S+) \((.*?)\);\n", re.M | re.S)
pin = re.compile(r"\.(\w+)\(([^()]*)\)")
cells = {}
pins = {}
spans = {}
for match in statement.finditer(text):
    name = plain(match.group(2)).strip()
    cells[name] = match.group(1)
    pins[name] = {item.group(1): item.group(2).strip() for item in pin.finditer(match.group(3))}
    spans[name] = match.span()
if not cells:
    fail(f"{args.netlist}: no instances")
assigned = dict(re.findall(r"^ assign (\\\S+ |\S+) = (\\\S+ |\S+);", text, flags=re.M))
assigned = {target.strip(): source.strip() for target, source in assigned.items()}

# output pins by the kit's models
outputs = {}
for path in args.models:
    with open(path) as handle:
        for name, body in re.findall(r"^module (\w+)\s*(?:\(.*?\))?\s*;(.*?)^endmodule", handle.read(), flags=re.M | re.S):
            outputs[name] = set(re.findall(r"^\s*output\s+(?:reg\s+)?(?:\[[^]]*\]\s*)?(\w+)", body, flags=re.M))
for cell in set(cells.values()):
    if cell not in outputs:
        fail(f"no model of {cell}")
driver = {}
for name, connections in pins.items():
    for pin_name, net in connections.items():
        if pin_name in outputs[cells[name]]:
            driver[net] = name


def expect(name, cell, role):
    if name not in cells:
        fail(f"{role} {name} is not in {args.netlist}")
    if not cells[name].startswith(cell):
        fail(f"{role} {name} is a {cells[name]}, not {cell}")


for chain, (length, first, last) in enumerate(chains):
    expect(first, "SDFHx", f"chain {chain} first flop")
    expect(last, "SDFHx", f"chain {chain} last flop")
latch, feeder = lockup
expect(latch, "DLLx", "lockup latch")
expect(feeder, "SDFHx", "flop ahead of the lockup latch")
if pins[latch].get("D") != pins[feeder].get("QN"):
    fail(f"lockup latch {latch} is not driven by {feeder}")

# broken copy
edits = {}
if args.broken is not None:
    if not 0 <= args.broken < CHAINS:
        fail(f"no chain {args.broken}")
    first = chains[args.broken][1]
    head_net = pins[first]["SI"]
    second = [name for name, connections in pins.items()
              if cells[name].startswith("SDFHx") and connections.get("SI") == pins[first]["QN"]]
    if len(second) != 1:
        fail(f"chain {args.broken}: {len(second)} flops follow {first}")
    second = second[0]
    start, end = spans[second]
    edits[second] = re.sub(r"\.SI\([^()]*\)", f".SI({head_net} )", text[start:end])
    pins[second]["SI"] = head_net
    print(f"scan_shift: broken copy, {second} SI moved to {head_net}, ahead of {first}")

# shift cone: what drives scan_out, and the scan and clock pins behind it
# flop D and clock-gate ENA pins are left undriven, so a scan enable or test mode that misses
# a cell shows as X at scan_out instead of passing on functional data; cells of every drive
# strength count, since repair resizes them
shift_pins = {"SDFH": ("SI", "SE", "CLK"), "DLL": ("D", "CLK"), "ICG": ("SE", "CLK")}
kept = {name for chain in chains for name in chain[1:]}
nets = [net for net in assigned if net.startswith("scan_out[")]
nets += [net for net in driver if net.startswith("scan_out[")]
nets += [pins[name].get(pin_name) for name in kept for pin_name in shift_pins["SDFH"]]
visited = set()
while nets:
    net = nets.pop()
    if net is None or net in visited:
        continue
    visited.add(net)
    if net in assigned:
        nets.append(assigned[net])
    name = driver.get(net)
    if name is None or name in kept:
        continue
    kept.add(name)
    base = re.sub(r"x(p)?\d+$", "", cells[name].split("_ASAP7_")[0])
    for pin_name, pin_net in pins[name].items():
        if pin_name in outputs[cells[name]]:
            continue
        if base in shift_pins and pin_name not in shift_pins[base]:
            continue
        nets.append(pin_net)
if not args.full:
    print(f"scan_shift: {len(kept)} of {len(cells)} instances in the shift cone")

# netlist copy
pieces = []
position = 0
for name, (start, end) in sorted(spans.items(), key=lambda item: item[1][0]):
    pieces.append(text[position:start])
    if args.full or name in kept:
        pieces.append(edits.get(name, text[start:end]))
    position = end
pieces.append(text[position:])
with open(f"{args.out_dir}/netlist.v", "w") as handle:
    handle.write("".join(pieces))


def reference(name):
    return f"dut.\\{name} .QN"


with open(f"{args.out_dir}/chains.vh", "w") as handle:
    handle.write(f"// generated by tests/scan/prepare.py from {args.report}\n")
    for chain, (length, first, last) in enumerate(chains):
        handle.write(f"initial reported[{chain}] = {length};\n")
        handle.write(f"assign first_qn[{chain}] = {reference(first)};\n")
        handle.write(f"assign last_qn[{chain}] = {reference(last)};\n")
