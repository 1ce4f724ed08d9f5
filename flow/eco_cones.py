#!/usr/bin/env python3
"""Functional patch of a revision's synthesized netlist onto the routed database of the one before.

Registers keep their names across syntheses, gates and nets don't. Each net is therefore named by its
function: random patterns drive every leaf (register outputs, ports, macro outputs, constants) alike
in both netlists, and a net's value over the patterns names it. A register or macro input whose value
differs from the database's has changed, and its new cone is copied in, reusing every database net of
the same value. Near-constant values are never reused, since few patterns tell them apart. A changed
input that keeps its old function while a new register output is held low or high keeps its old cone,
and one gate selects the other cofactor.
"""

import argparse
import glob
import gzip
import hashlib
import os
import random
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "rd_out", "L", "H", "CON", "SN"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = {"TIEHIx1": 1, "TIELOx1": 0}
FLAVOUR = "_ASAP7_75t_L"


def canon(name):
    return name.replace("\\", "")


def register_key(name):
    # synthesis names a register after its signal and its flop type ($_DFF_P_, $_SDFFE_PN0P_), and the
    # type changes when a revision gives the register a reset or an enable
    return re.sub(r"\$_[A-Z]+_(?:[A-Z0-9]+_)*(?:_\d+)?$", "", canon(name))


def db_name(name):
    # the database keeps brackets inside a flat name escaped
    return name.replace("[", "\\[").replace("]", "\\]")


class Netlist:
    """A flat structural Verilog netlist as written by Yosys."""

    def __init__(self, path=None):
        self.widths = {}
        self.ports = {}
        self.port_nets = {}
        self.cells = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        if path:
            self.read(path)

    def port_bits(self, name):
        return self.bits(name) if name in self.widths else [name]

    def add_cell(self, name, master, pins):
        self.cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin.split("[")[0] in OUTPUT_PINS:
                self.drivers[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    @classmethod
    def from_dump(cls, path):
        """The database's netlist as the ECO script dumps it, with the database's own names."""
        netlist = cls()
        netlist.names = {}
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "I":
                pins = dict(field.split("=", 1) for field in fields[3:])
                netlist.add_cell(fields[1], fields[2], pins)
                netlist.names[canon(fields[1])] = fields[1]
                if SEQUENTIAL.match(fields[2]):
                    netlist.names[register_key(fields[1])] = fields[1]
            elif fields[0] == "P":
                name, net, direction = fields[1], fields[2], fields[3].lower()
                netlist.ports[name] = direction
                netlist.port_nets[name] = net
                if direction == "input":
                    netlist.drivers[net] = ("", name)
        return netlist

    def cell(self, name):
        return self.names.get(canon(name)) or self.names.get(register_key(name))

    def net(self, cell, pin):
        name = self.cell(cell)
        return None if name is None else self.cells[name][1].get(pin)

    def bits(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            items = expression.strip("{} ").split(",")
            result = []
            for item in items:
                result.extend(self.bits(item))
            return result
        constant = re.match(r"^(\d+)'([bh])([0-9a-fA-Fx]+)$", expression)
        if constant:
            width = int(constant.group(1))
            value = int(constant.group(3), 2 if constant.group(2) == "b" else 16)
            return ["1'b%d" % ((value >> i) & 1) for i in reversed(range(width))]
        match = re.match(r"^(\\\S+|[A-Za-z_][\w$]*)\s*(\[(\d+)(:(\d+))?\])?$", expression)
        if not match:
            raise ValueError("unread connection: %s" % expression)
        name = canon(match.group(1))
        if match.group(2):
            high = int(match.group(3))
            low = int(match.group(5)) if match.group(5) else high
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, i) for i in range(high, low + step, step)]
        width = self.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, i) for i in range(high, low + step, step)]

    def read(self, path):
        text = open(path).read()
        for match in re.finditer(r"^\s*(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|[\w$]+)\s*;",
                                 text, re.M):
            name = canon(match.group(5))
            if match.group(2):
                self.widths[name] = (int(match.group(3)), int(match.group(4)))
            if match.group(1) in ("input", "output", "inout"):
                self.ports[name] = match.group(1)
        cell_pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
        for match in cell_pattern.finditer(text):
            master, name, body = match.group(1), canon(match.group(2)), match.group(3)
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\(((?:[^()])*)\)", body):
                bits = self.bits(expression)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins["%s[%d]" % (pin, index)] = bit
            self.add_cell(name, master, pins)
        for name, direction in self.ports.items():
            for bit in self.bits(name) if name in self.widths else [name]:
                if direction == "input":
                    self.drivers[bit] = ("", bit)


def base_master(master):
    return re.sub(r"_ASAP7_75t_(L|R|SL)$", "", master)


def read_functions(paths):
    """Output functions of the library's combinational cells, by cell name without its flavour."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        direction = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = base_master(match.group(1))
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    direction = None
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match:
                    direction = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin and direction == "output":
                    functions.setdefault(cell, {})[pin] = compile_function(match.group(1))
    return functions


def compile_function(text):
    # Liberty: ! and ' invert, * & and a space join, + | or, ^ xor
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!'*&+|^()]|[01]", text)
    names = []
    out = []
    previous = None
    for token in tokens:
        operand_start = re.match(r"[A-Za-z_01(!]", token)
        if operand_start and previous is not None and (re.match(r"[\w\])']", previous[-1])):
            out.append("&")
        if token == "!":
            out.append("~")
        elif token == "'":
            last = out.pop()
            if last == ")":
                depth = 0
                group = [last]
                while True:
                    item = out.pop()
                    group.insert(0, item)
                    if item == ")":
                        depth += 1
                    elif item == "(":
                        if depth == 0:
                            break
                        depth -= 1
                out.extend(["~"] + group)
            else:
                out.extend(["~", last])
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token in ("^", "(", ")"):
            out.append(token)
        elif token in ("0", "1"):
            out.append("ZERO" if token == "0" else "MASK")
        else:
            if token not in names:
                names.append(token)
            out.append("v[%d]" % names.index(token))
        previous = token
    expression = " ".join(out)
    function = eval("lambda v, MASK, ZERO: (%s) & MASK" % expression)
    return names, function


class Simulation:
    """Random patterns on every leaf (register outputs, ports, macro outputs); a net's value names
    its function, and the same leaf gets the same pattern in every netlist."""

    def __init__(self, functions, width, seed):
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.leaves = {}
        self.unknown = set()

    def leaf_value(self, key):
        if key not in self.leaves:
            if key[0] == "const":
                self.leaves[key] = self.mask if key[1].endswith("1") else 0
            else:
                digest = hashlib.blake2b(repr((self.seed,) + key).encode(), digest_size=16).digest()
                self.leaves[key] = random.Random(digest).getrandbits(self.width)
        return self.leaves[key]

    def leaf(self, netlist, net):
        if net.startswith("1'b"):
            return ("const", net)
        if net not in netlist.drivers:
            return ("undriven", net)
        cell, pin = netlist.drivers[net]
        if cell == "":
            return ("port", pin)
        master, _ = netlist.cells[cell]
        base = base_master(master)
        if SEQUENTIAL.match(master) or CLOCK_GATE.match(master):
            return ("register", register_key(cell), pin)
        if base in TIE:
            return ("const", "1'b%d" % TIE[base])
        if master.startswith("fakeram"):
            return ("macro", canon(cell), pin)
        if base not in self.functions or pin not in self.functions[base]:
            self.unknown.add(master)
            return ("unknown", canon(cell), pin)
        return None

    def run(self, netlist, forced=None):
        forced = forced or {}
        values = {}
        for net in list(netlist.drivers) + list(netlist.loads):
            if net in values:
                continue
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                leaf = self.leaf(netlist, current)
                if leaf is not None:
                    values[current] = forced[leaf] if leaf in forced else self.leaf_value(leaf)
                    stack.pop()
                    continue
                cell, out_pin = netlist.drivers[current]
                master, pins = netlist.cells[cell]
                names, function = self.functions[base_master(master)][out_pin]
                inputs = [pins.get(name, "1'b0") for name in names]
                missing = [bit for bit in inputs if bit not in values]
                if missing:
                    stack.extend(missing)
                    continue
                values[current] = function([values[bit] for bit in inputs], self.mask, 0)
                stack.pop()
        return values

    def degenerate(self, value):
        ones = bin(value).count("1")
        return ones < self.width // 64 or ones > self.width - self.width // 64


def clock_source(netlist, values, net):
    """The port that clocks a net and the enable of each clock gate on the way."""
    enables = []
    for _ in range(64):
        if net not in netlist.drivers:
            return ("undriven", tuple(enables))
        cell, pin = netlist.drivers[net]
        if cell == "":
            return (pin, tuple(enables))
        master, pins = netlist.cells[cell]
        if CLOCK_GATE.match(master):
            # the test enable is scan's, which joins every gate after synthesis
            enables.append(values.get(pins.get("ENA")))
            net = pins.get("CLK")
        elif "A" in pins:
            net = pins["A"]
        else:
            return ("unread", tuple(enables))
    return ("deep", tuple(enables))


def endpoints(netlist, skip_ports=()):
    """Data endpoint pins, by names that hold across syntheses, and register clock pins."""
    data = {}
    clocks = {}
    for name, (master, pins) in netlist.cells.items():
        if SEQUENTIAL.match(master):
            if "D" in pins:
                data[("cell", register_key(name), "D")] = pins["D"]
            if "CLK" in pins:
                clocks[register_key(name)] = pins["CLK"]
        elif master.startswith("fakeram"):
            for pin, net in pins.items():
                if pin.split("[")[0] not in OUTPUT_PINS and pin != "clk":
                    data[("cell", canon(name), pin)] = net
    for name, direction in netlist.ports.items():
        if direction == "output":
            if any(name.startswith(prefix) for prefix in skip_ports):
                continue
            for bit in netlist.port_bits(name):
                data[("port", bit, "")] = netlist.port_nets.get(bit, bit)
    return data, clocks


def library_files():
    lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    return sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_[LRS]*VT_TT_*.lib*")))


def compare(new, layout, simulation, skip_ports):
    """Endpoints of the new netlist whose function differs from the database's."""
    new_values = simulation.run(new)
    layout_values = simulation.run(layout)
    new_data, new_clocks = endpoints(new, skip_ports)
    layout_data, layout_clocks = endpoints(layout, skip_ports)
    changed = []
    near_constant = 0
    for key, net in sorted(new_data.items()):
        if key not in layout_data:
            changed.append((key, net, "added"))
            continue
        value = new_values.get(net)
        if value != layout_values.get(layout_data[key]):
            changed.append((key, net, "changed"))
        elif simulation.degenerate(value):
            near_constant += 1
    clock_changes = []
    for name, net in sorted(new_clocks.items()):
        if name in layout_clocks:
            if clock_source(new, new_values, net) != clock_source(layout, layout_values, layout_clocks[name]):
                clock_changes.append(name)
    return new_values, layout_values, changed, clock_changes, near_constant


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="synthesized netlist of the revision")
    parser.add_argument("--layout", required=True, help="netlist dump of the routed database")
    parser.add_argument("--prefix", help="name prefix of added cells and nets")
    parser.add_argument("--plan", help="patch, one operation a line")
    parser.add_argument("--report", required=True)
    parser.add_argument("--check", action="store_true",
                        help="compare only, with other patterns, and fail on any differing endpoint")
    parser.add_argument("--patterns", type=int, default=2048)
    parser.add_argument("--skip-ports", nargs="*", default=[],
                        help="output ports that the flow drives, such as the scan outputs")
    arguments = parser.parse_args()

    functions = read_functions(library_files())
    new = Netlist(arguments.new)
    layout = Netlist.from_dump(arguments.layout)
    simulation = Simulation(functions, arguments.patterns, 2 if arguments.check else 1)
    new_values, layout_values, changed, clock_changes, near_constant = compare(new, layout, simulation,
                                                                             arguments.skip_ports)

    report = open(arguments.report, "w")
    report.write("patterns %d\n" % arguments.patterns)
    report.write("endpoints changed %d\n" % sum(1 for _, _, how in changed if how == "changed"))
    report.write("endpoints added %d\n" % sum(1 for _, _, how in changed if how == "added"))
    report.write("endpoints equal but near constant under the patterns %d\n" % near_constant)
    report.write("registers on another clock or enable %d\n" % len(clock_changes))
    if simulation.unknown:
        report.write("cells without a function: %s\n" % " ".join(sorted(simulation.unknown)))
    for (kind, name, pin), net, how in changed:
        report.write("%s %s %s %s\n" % (how, kind, name, pin))
    for name in clock_changes:
        report.write("clock %s\n" % name)
    if arguments.check:
        report.close()
        return 1 if changed or clock_changes or simulation.unknown else 0

    # database nets by function, leaving out the near-constant ones, which random patterns cannot
    # tell apart
    index = {}
    for net, value in layout_values.items():
        if net.startswith("1'b") or simulation.degenerate(value) or value in index:
            continue
        if net in layout.drivers or net in layout.port_nets.values():
            index[value] = net

    plan = []
    unsupported = []
    built = {}
    new_cells = {}
    counter = {"cell": 0, "net": 0}
    created_flops = []

    def fresh(kind):
        counter[kind] += 1
        return "%s_%s%d" % (arguments.prefix, "" if kind == "cell" else "net", counter[kind])

    def make_flop(cell):
        # a new flop joins the clock leaf of a register whose clock and enable it shares
        if cell in new_cells:
            return
        new_cells[cell] = db_name(cell)
        source = clock_source(new, new_values, new.cells[cell][1].get("CLK"))
        siblings = []
        for name, (master, pins) in layout.cells.items():
            if SEQUENTIAL.match(master) and "CLK" in pins and "SI" in pins:
                if clock_source(layout, layout_values, pins["CLK"]) == source:
                    siblings.append(name)
        if not siblings:
            unsupported.append("new register %s shares its clock and enable with no register" % cell)
        plan.append(("flop", new_cells[cell], new.cells[cell][0], " ".join(siblings[:256])))
        created_flops.append(cell)

    def build(net):
        if net in built:
            return built[net]
        leaf = simulation.leaf(new, net)
        if leaf is not None and leaf[0] == "const":
            built[net] = "const" + leaf[1][-1]
            return built[net]
        value = new_values[net]
        if value in index and not simulation.degenerate(value):
            built[net] = index[value]
            return built[net]
        if leaf is not None and leaf[0] == "register":
            cell = new.drivers[net][0]
            if layout.cell(cell) is not None:
                built[net] = layout.net(cell, new.drivers[net][1])
                return built[net]
            make_flop(cell)
        elif leaf is not None and leaf[0] == "port" and leaf[1] in layout.port_nets:
            built[net] = layout.port_nets[leaf[1]]
            return built[net]
        elif leaf is not None and leaf[0] == "macro" and layout.net(leaf[1], leaf[2]):
            built[net] = layout.net(leaf[1], leaf[2])
            return built[net]
        elif leaf is not None:
            unsupported.append("no net in the database for %s (%s)" % (net, leaf[0]))
            built[net] = None
            return None
        cell, out_pin = new.drivers[net]
        master, pins = new.cells[cell]
        if leaf is None and cell not in new_cells:
            new_cells[cell] = fresh("cell")
            plan.append(("cell", new_cells[cell], master))
            for pin, bit in sorted(pins.items()):
                if pin.split("[")[0] in OUTPUT_PINS:
                    continue
                source = build(bit)
                if source is not None:
                    plan.append(("connect", new_cells[cell], pin, source))
        name = fresh("net")
        plan.append(("net", name))
        plan.append(("connect", new_cells[cell], out_pin, name))
        built[net] = name
        return name

    def new_leaves(net):
        """Outputs of new registers in the cone of a net of the new netlist."""
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            leaf = simulation.leaf(new, current)
            if leaf is not None:
                if leaf[0] == "register" and layout.cell(leaf[1]) is None:
                    found.add((leaf, current))
                continue
            _, pins = new.cells[new.drivers[current][0]]
            stack.extend(bit for pin, bit in pins.items() if pin.split("[")[0] not in OUTPUT_PINS)
        return found

    cofactors = {}

    def cofactor(leaf):
        # the new netlist with one new register output held low and high, and its nets that do not
        # depend on it, by value
        if leaf not in cofactors:
            low = simulation.run(new, {leaf: 0})
            high = simulation.run(new, {leaf: simulation.mask})
            free = {}
            for bit, value in low.items():
                if high.get(bit) == value and not bit.startswith("1'b") and not simulation.degenerate(value):
                    free.setdefault(value, bit)
            cofactors[leaf] = (low, high, free)
        return cofactors[leaf]

    inverted = {}

    def add_cell(master, inputs):
        name = fresh("cell")
        plan.append(("cell", name, master))
        for pin, source in inputs:
            plan.append(("connect", name, pin, source))
        output = fresh("net")
        plan.append(("net", output))
        plan.append(("connect", name, "Y", output))
        return output

    def invert(source):
        if source not in inverted:
            inverted[source] = add_cell("INVx1" + FLAVOUR, [("A", source)])
        return inverted[source]

    def select(net, old_net):
        """A changed endpoint whose new function is its old one while a new register output is low:
        the old net and the other cofactor go through one gate, so that the old cone stays as it is."""
        old_value = layout_values[old_net]
        for leaf, leaf_net in sorted(new_leaves(net)):
            low, high, free = cofactor(leaf)
            if low[net] == old_value:
                value = high[net]
                active = 1
            elif high[net] == old_value:
                value = low[net]
                active = 0
            else:
                continue
            if value == 0 or value == simulation.mask:
                other = "const%d" % (value != 0)
            elif value in index and not simulation.degenerate(value):
                other = index[value]
            elif value in free:
                other = build(free[value])
            elif value ^ simulation.mask in index:
                other = invert(index[value ^ simulation.mask])
            elif value ^ simulation.mask in free:
                source = build(free[value ^ simulation.mask])
                other = None if source is None else invert(source)
            else:
                continue
            output = build(leaf_net)
            if output is None or other is None:
                continue
            def on():
                return output if active else invert(output)

            def off():
                return invert(output) if active else output

            if other == "const1":
                return add_cell("OR2x2" + FLAVOUR, [("A", old_net), ("B", on())])
            if other == "const0":
                return add_cell("AND2x2" + FLAVOUR, [("A", old_net), ("B", off())])
            return add_cell("AO22x1" + FLAVOUR, [("A1", on()), ("A2", other), ("B1", off()), ("B2", old_net)])
        return None

    # endpoints are keyed by register names without the flop type, new cells keep the whole name
    new_names = {register_key(name): name for name, (master, _) in new.cells.items() if SEQUENTIAL.match(master)}
    layout_data, _ = endpoints(layout, arguments.skip_ports)
    muxed = 0
    for (kind, name, pin), net, how in changed:
        if kind == "port":
            unsupported.append("output port %s changed" % name)
            continue
        cell = new_names.get(name, name)
        if how == "added" and layout.cell(name) is None:
            make_flop(cell)
        source = None
        if how == "changed" and (kind, name, pin) in layout_data:
            source = select(net, layout_data[(kind, name, pin)])
            muxed += source is not None
        if source is None:
            source = build(net)
        if source is None:
            continue
        target = layout.cell(name)
        plan.append(("endpoint" if target else "connect", target or db_name(cell), pin, source))
    for name in clock_changes:
        unsupported.append("register %s is on another clock or enable" % name)

    with open(arguments.plan, "w") as handle:
        for entry in plan:
            handle.write("\t".join(entry) + "\n")
    report.write("cells to add %d (flops %d)\n" % (sum(1 for entry in plan if entry[0] in ("cell", "flop")),
                                                   len(created_flops)))
    reused = [net for net, value in built.items() if value and not value.startswith(arguments.prefix)]
    report.write("nets reused %d\n" % len(reused))
    report.write("endpoints kept on their old cone behind one gate %d\n" % muxed)
    for line in unsupported:
        report.write("unsupported: " + line + "\n")
    report.close()
    if unsupported:
        sys.stderr.write("eco_cones: %d unsupported changes, see %s\n" % (len(unsupported), arguments.report))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
