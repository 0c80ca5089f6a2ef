#!/usr/bin/env python3
"""Functional ECO patch of a routed database from two synthesized netlists"""

import argparse
import collections
import gzip
import os
import random
import re
import subprocess
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL|ICG)")
TRANSPARENT = re.compile(r"^(BUF|HB)")
DRIVE = re.compile(r"^(.*?)x(p?\d+(p\d+)?f?)_ASAP7_75t_[A-Z]+$")
WIDTH = 2048
MASK = (1 << WIDTH) - 1

# Scan twins of the plain flops, as the flow's floorplan swaps them
SCAN_TWIN = re.compile(r"^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$")
TIE = {"0": ("TIELOx1_ASAP7_75t_L", "L"), "1": ("TIEHIx1_ASAP7_75t_L", "H")}


def log(message):
    print(f"eco_cones: {message}", flush=True)


def base_type(master):
    match = DRIVE.match(master)
    return match.group(1) if match else master


def db_name(token):
    """Database form of a Verilog name: escaped names keep their brackets escaped."""
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


# Cell functions from Liberty

def read_functions(paths):
    """{cell: {output pin: (input pins, callable)}} from the Liberty function strings."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            direction = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cells.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    direction = None
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match:
                    direction = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin and direction == "output":
                    cells[cell][pin] = compile_function(match.group(1))
    return cells


def compile_function(text):
    """Python function of a Liberty function string, on words of width m."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()&|']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            value = f"(m ^ {factor()})"
        elif token == "(":
            value = expression()
            take()
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "m"
        else:
            value = f"v['{token}']"
        while peek() == "'":
            take()
            value = f"(m ^ {value})"
        return value

    def term():
        value = factor()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {factor()})"
        return value

    def expression():
        value = term()
        while peek() in ("+", "|", "^"):
            operator = "^" if take() == "^" else "|"
            value = f"({value} {operator} {term()})"
        return value

    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
    return names, eval(f"lambda v, m: {expression()}")


# Netlist reading

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]|\S")


class Netlist:
    """Flat structural netlist: cells with their pins' nets, and ports."""

    def __init__(self):
        self.cells = {}
        self.ports = {}
        self.buses = {}

    def expand(self, name):
        if name in self.buses:
            msb, lsb = self.buses[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    netlist = Netlist()
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def peek():
        return tokens[position]

    def net_expression():
        token = take()
        if token == "{":
            bits = []
            while True:
                bits.extend(net_expression())
                if take() == "}":
                    return bits
        if re.match(r"\d+'", token):
            size, value = token.split("'")
            number = int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0]])
            return [f"1'b{(number >> i) & 1}" for i in reversed(range(int(size)))]
        name = db_name(token)
        if peek() == "[":
            take()
            index = take()
            if peek() == ":":
                take()
                low = take()
                take()
                msb, lsb = int(index), int(low)
                step = -1 if msb >= lsb else 1
                return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
            take()
            return [f"{name}[{index}]"]
        return netlist.expand(name)

    while position < len(tokens):
        token = take()
        if token == "module":
            while take() != ";":
                pass
        elif token in ("input", "output", "inout", "wire"):
            width = None
            if peek() == "[":
                take()
                msb = int(take())
                take()
                lsb = int(take())
                take()
                width = (msb, lsb)
            names = []
            while True:
                names.append(db_name(take()))
                if take() == ";":
                    break
            for name in names:
                if width:
                    netlist.buses[name] = width
                if token != "wire":
                    for bit in netlist.expand(name):
                        netlist.ports[bit] = token
        elif token == "assign":
            left = net_expression()
            take()
            right = net_expression()
            take()
            for bit_left, bit_right in zip(left, right):
                netlist.cells[f"$assign${len(netlist.cells)}"] = ("BUF_ASSIGN", {"A": bit_right, "Y": bit_left})
        elif token == "endmodule":
            break
        else:
            master = token
            name = db_name(take())
            take()
            pins = {}
            while True:
                token = take()
                if token == ")":
                    break
                if token == ",":
                    continue
                pin = take()
                if pin.startswith("\\"):
                    pin = pin[1:]
                take()
                if peek() == ")":
                    take()
                    continue
                bits = net_expression()
                take()
                if len(bits) == 1 and "_ASAP7_" in master:
                    pins[pin] = bits[0]
                else:
                    pins[pin] = bits
            take()
            netlist.cells[name] = (master, pins)
    return netlist


def is_named(master):
    """Cells whose outputs are leaves of a cone: registers, latches, clock gates, macros."""
    return bool(SEQUENTIAL.match(master)) or ("_ASAP7_" not in master and master != "BUF_ASSIGN")


class Graph:
    """Drivers, loads and simulated values of one netlist."""

    def __init__(self, netlist, functions, directions, tag):
        self.netlist = netlist
        self.functions = functions
        self.tag = tag
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.inputs = {}
        # Bus pins of macros and blocks are split into bits, named as the database names them.
        for name, (master, pins) in list(netlist.cells.items()):
            flat = {}
            for pin, net in pins.items():
                if isinstance(net, list):
                    if len(net) == 1 and (master, pin) in directions:
                        flat[pin] = net[0]
                    else:
                        for index, bit in enumerate(reversed(net)):
                            flat[f"{pin}[{index}]"] = bit
                else:
                    flat[pin] = net
            netlist.cells[name] = (master, flat)
        for name, (master, pins) in netlist.cells.items():
            outputs = self.output_pins(master, pins, directions)
            inputs = []
            for pin, net in sorted(pins.items()):
                if pin in outputs:
                    if net in self.driver:
                        raise SystemExit(f"eco_cones: net {net} has two drivers in {tag}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
                    inputs.append((pin, net))
            self.inputs[name] = inputs
        self.values = {}

    def output_pins(self, master, pins, directions):
        if master == "BUF_ASSIGN":
            return {"Y"}
        if master in self.functions:
            return set(self.functions[master])
        found = set()
        for pin in pins:
            direction = directions.get((master, pin))
            if direction is None:
                direction = directions.get((master, re.sub(r"\[\d+\]$", "", pin)))
            if direction is None and SEQUENTIAL.match(master):
                direction = "OUTPUT" if pin in ("Q", "QN", "GCLK") else "INPUT"
            if direction is None:
                raise SystemExit(f"eco_cones: no direction for {master}/{pin}")
            if direction == "OUTPUT":
                found.add(pin)
        return found

    def leaf(self, net):
        """Leaf key of a net, or None for a net that a logic cell drives."""
        if net.startswith("1'b"):
            return ("const", net[3])
        if net not in self.driver:
            if self.netlist.ports.get(net) == "input":
                return ("port", net)
            return ("const", "0")
        name, pin = self.driver[net]
        master = self.netlist.cells[name][0]
        if master.startswith("TIEHI"):
            return ("const", "1")
        if master.startswith("TIELO"):
            return ("const", "0")
        if is_named(master):
            return ("out", name, pin)
        return None

    def source(self, net):
        """The net behind any buffers."""
        while True:
            driver = self.driver.get(net)
            if driver is None:
                return net
            master = self.netlist.cells[driver[0]][0]
            if master == "BUF_ASSIGN" or TRANSPARENT.match(base_type(master)):
                net = dict(self.inputs[driver[0]])["A"]
                continue
            return net

    def value(self, net):
        """Simulated value of a net, computed without recursion."""
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.values[current] = leaf_value(leaf)
                stack.pop()
                continue
            name, pin = self.driver[current]
            missing = [input_net for _, input_net in self.inputs[name] if input_net not in self.values]
            if missing:
                if len(stack) > 500000:
                    raise SystemExit(f"eco_cones: combinational loop in {self.tag}")
                stack.extend(missing)
                continue
            stack.pop()
            master = self.netlist.cells[name][0]
            pins = dict(self.inputs[name])
            if master == "BUF_ASSIGN":
                self.values[current] = self.values[pins["A"]]
                continue
            names, function = self.functions[master][pin]
            self.values[current] = function({p: self.values[pins[p]] for p in names}, MASK) & MASK
        return self.values[net]


LEAF_VALUES = {}


def leaf_value(leaf):
    if leaf[0] == "const":
        return MASK if leaf[1] == "1" else 0
    if leaf not in LEAF_VALUES:
        LEAF_VALUES[leaf] = random.Random(repr(leaf)).getrandbits(WIDTH)
    return LEAF_VALUES[leaf]


def endpoints(graph):
    """Inputs of every named cell and every output port, as {(cell, pin) or ('port', name): net}."""
    found = {}
    for name, (master, pins) in graph.netlist.cells.items():
        if is_named(master):
            for pin, net in graph.inputs[name]:
                found[(name, pin)] = net
    for port, direction in graph.netlist.ports.items():
        if direction == "output":
            found[("port", port)] = port
    return found


# Proofs by ABC

def write_cone(handle, graph, nets, names, leaves):
    """BLIF of the logic behind nets; leaves become inputs that both sides share."""
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in names:
            continue
        names[net] = f"{graph.tag[0]}{len(names)}"
        leaf = graph.leaf(net)
        if leaf is not None:
            if leaf[0] == "const":
                handle.write(f".names {names[net]}\n" + ("1\n" if leaf[1] == "1" else ""))
            else:
                leaves.setdefault(leaf, f"leaf{len(leaves)}")
                handle.write(f".names {leaves[leaf]} {names[net]}\n1 1\n")
            continue
        stack.append(net)
        del names[net]
        name, pin = graph.driver[net]
        master = graph.netlist.cells[name][0]
        pins = dict(graph.inputs[name])
        if master == "BUF_ASSIGN":
            inputs, function = ["A"], (lambda v, m: v["A"])
        else:
            inputs, function = graph.functions[master][pin]
        missing = [pins[p] for p in inputs if pins[p] not in names]
        if missing:
            stack.extend(missing)
            continue
        stack.pop()
        names[net] = f"{graph.tag[0]}{len(names)}"
        rows = []
        for code in range(1 << len(inputs)):
            values = {p: (code >> i) & 1 for i, p in enumerate(inputs)}
            if function(values, 1) & 1:
                rows.append("".join(str(values[p]) for p in inputs) + " 1")
        handle.write(f".names {' '.join(names[pins[p]] for p in inputs)} {names[net]}\n")
        handle.write("".join(row + "\n" for row in rows))


def prove(pairs, old, new, work):
    """Indices of the pairs (released net, new net) that ABC proves equal."""
    if not pairs:
        return set()
    leaves = {}
    body = os.path.join(work, "eco_miter_body.blif")
    with open(body, "w") as handle:
        old_names = {}
        new_names = {}
        write_cone(handle, old, [a for a, _ in pairs], old_names, leaves)
        write_cone(handle, new, [b for _, b in pairs], new_names, leaves)
        for index, (a, b) in enumerate(pairs):
            handle.write(f".names {old_names[a]} {new_names[b]} miter{index}\n10 1\n01 1\n")
    path = os.path.join(work, "eco_miter.blif")
    with open(path, "w") as handle:
        handle.write(".model miter\n")
        handle.write(".inputs " + " ".join(leaves.values()) + "\n")
        handle.write(".outputs " + " ".join(f"miter{i}" for i in range(len(pairs))) + "\n")
        with open(body) as part:
            handle.write(part.read())
        handle.write(".end\n")
    result = os.path.join(work, "eco_miter_out.blif")
    if os.path.exists(result):
        os.remove(result)
    script = f"read_blif {path}; strash; fraig -C 1000; fraig -C 20000; write_blif {result}"
    run = subprocess.run(["yosys-abc", "-q", script], capture_output=True, text=True)
    if run.returncode != 0 or not os.path.exists(result):
        raise SystemExit(f"eco_cones: ABC failed: {run.stdout}{run.stderr}")
    proved = set()
    with open(result) as handle:
        lines = handle.read().replace("\\\n", " ").split("\n")
    for index, line in enumerate(lines):
        match = re.match(r"\.names\s+miter(\d+)\s*$", line)
        if match and (index + 1 >= len(lines) or lines[index + 1].strip() in ("", "0")):
            proved.add(int(match.group(1)))
    return proved


# The routed database

class Database:
    """Connectivity and places from the ECO session's dump."""

    def __init__(self, path):
        self.insts = {}
        self.pins = collections.defaultdict(dict)
        self.net_pins = collections.defaultdict(list)
        self.net_driver = {}
        self.ports = {}
        self.directions = {}
        self.blocks = []
        self.core = None
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if kind == "I":
                    name, master, status = fields[1], fields[2], fields[3]
                    box = tuple(int(value) for value in fields[4:8])
                    self.insts[name] = {"master": master, "status": status, "box": box,
                                        "center": ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)}
                    if status != "NONE" and "_ASAP7_" not in master:
                        self.blocks.append(box)
                elif kind == "P":
                    inst, pin, net, direction = fields[1:5]
                    self.pins[inst][pin] = net
                    self.net_pins[net].append((inst, pin, direction))
                    if direction == "OUTPUT":
                        self.net_driver[net] = (inst, pin)
                elif kind == "B":
                    name, net, direction = fields[1:4]
                    self.ports[name] = {"net": net, "direction": direction,
                                        "center": (int(fields[4]), int(fields[5]))}
                    # A port's direction is taken from the net's side: an input port drives it.
                    self.net_pins[net].append(("PORT", name, "OUTPUT" if direction == "INPUT" else "INPUT"))
                    if direction == "INPUT":
                        self.net_driver[net] = ("PORT", name)
                elif kind == "M":
                    self.directions[(fields[1], fields[2])] = fields[3]
                elif kind == "C":
                    self.core = tuple(int(value) for value in fields[1:5])

    def position(self, inst, pin=None):
        if inst == "PORT":
            return self.ports[pin]["center"]
        return self.insts[inst]["center"]

    def loads(self, net):
        return [(inst, pin) for inst, pin, direction in self.net_pins.get(net, []) if direction != "OUTPUT"]


# Patch planning

class Patch:
    def __init__(self, old, new, database, prefix, old_by_value, reuse, refused):
        self.old = old
        self.new = new
        self.db = database
        self.prefix = prefix
        self.new_cells = {}       # name -> {"master", "pins": {pin: net}, "place"}
        self.new_nets = set()
        self.rewire = {}          # (inst, pin) in the database -> net
        self.removed = set()
        self.realized = {}        # new netlist source net -> database net, or ("tie", value)
        self.reuse = reuse        # new netlist source net -> released net, proved equal
        self.refused = refused    # new netlist source nets whose candidate failed
        self.count = 0
        self.old_by_value = old_by_value

    def unique(self, stem):
        self.count += 1
        return f"{self.prefix}{stem}{self.count}"

    def old_in_database(self, net):
        """Database net of a released net's driving cell, or None when the flow removed it."""
        name, pin = self.old.driver[net]
        inst = self.db.insts.get(name)
        if inst is None or base_type(inst["master"]) != base_type(self.old.netlist.cells[name][0]):
            return None
        return self.db.pins[name].get(pin)

    def database_net(self, leaf):
        """Database net of a leaf, or None for a new register's output."""
        if leaf[0] == "port":
            net = self.db.ports[leaf[1]]["net"]
            # Take the input port's buffer output, where the flow buffered the port.
            loads = self.db.loads(net)
            if len(loads) == 1:
                inst, pin = loads[0]
                if inst != "PORT" and base_type(self.db.insts[inst]["master"]) == "BUF" and inst not in self.old.netlist.cells:
                    output = self.db.pins[inst].get("Y")
                    if output:
                        return output
            return net
        name, pin = leaf[1], leaf[2]
        if name in self.new_cells:
            return self.new_cells[name]["pins"][pin]
        if name not in self.db.insts:
            return None
        net = self.db.pins[name].get(pin)
        if net is None:
            net = self.unique("net")
            self.new_nets.add(net)
            self.rewire[(name, pin)] = net
            self.db.pins[name][pin] = net
        return net

    def resolve(self, net, pending):
        """Database net that carries a new netlist net, building the cells it needs."""
        net = self.new.source(net)
        if net in self.realized:
            return self.realized[net]
        leaf = self.new.leaf(net)
        if leaf is not None:
            if leaf[0] == "const":
                return ("tie", leaf[1])
            if leaf[0] == "out" and leaf[1] not in self.db.insts and leaf[1] not in self.new_cells:
                self.add_named(leaf[1])
            found = self.database_net(leaf)
            self.realized[net] = found
            return found
        if net not in self.refused:
            if net in self.reuse:
                found = self.old_in_database(self.reuse[net])
                self.realized[net] = found
                return found
            matches = self.candidates(net)
            if matches:
                pending.extend((match, net) for match in matches)
                self.realized[net] = ("pending", net)
                return ("pending", net)
        name, pin = self.new.driver[net]
        master = self.new.netlist.cells[name][0]
        output = self.unique("net")
        self.new_nets.add(output)
        self.realized[net] = output
        cell = {"master": master, "pins": {pin: output}, "from": name}
        self.new_cells[self.unique("cell")] = cell
        for input_pin, input_net in self.new.inputs[name]:
            cell["pins"][input_pin] = self.resolve(input_net, pending)
        return output

    def candidates(self, net):
        """Released nets with the same simulated values, the likeliest first: the same
        kind of cell, then the most inputs with the same values. Values that many nets
        share (a net that is almost always 0, say) are told apart only by structure."""
        matches = self.old_by_value.get(self.new.value(net), [])
        if len(matches) <= 1:
            return matches
        name, _ = self.new.driver[net]
        kind = base_type(self.new.netlist.cells[name][0])
        inputs = collections.Counter(self.new.value(input_net) for _, input_net in self.new.inputs[name])

        def rank(old_net):
            old_name, _ = self.old.driver[old_net]
            old_inputs = collections.Counter(self.old.value(input_net) for _, input_net in self.old.inputs[old_name])
            same = sum((inputs & old_inputs).values())
            return (base_type(self.old.netlist.cells[old_name][0]) != kind, -same)

        return sorted(matches, key=rank)[:4]

    def add_named(self, name):
        """A register, latch or clock gate of the new netlist that the database lacks."""
        master, pins = self.new.netlist.cells[name]
        scan = SCAN_TWIN.match(master)
        cell = {"master": master, "pins": {}, "from": name, "named": True}
        if scan:
            edge, drive, vt = scan.groups()
            cell["master"] = f"SDF{edge}x{drive}_ASAP7_75t_{vt}"
            cell["scan"] = True
        self.new_cells[name] = cell
        for pin, net in pins.items():
            if self.new.driver.get(net) == (name, pin):
                output = self.unique("net")
                self.new_nets.add(output)
                cell["pins"][pin] = output
                self.realized[self.new.source(net)] = output
        return cell


def nearest(points, target):
    return min(points, key=lambda item: abs(item[0][0] - target[0]) + abs(item[0][1] - target[1]))[1]


def main():
    parser = argparse.ArgumentParser(description="functional ECO plan from two netlists and a database dump")
    parser.add_argument("--old", required=True, help="the released synthesized netlist")
    parser.add_argument("--new", required=True, help="the new synthesized netlist")
    parser.add_argument("--dump", required=True, help="the routed database's connectivity, from the ECO session")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--plan")
    parser.add_argument("--report", required=True)
    parser.add_argument("--verify", help="a patched netlist to prove against the new one, in place of planning")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    log("reading the cells' functions")
    functions = read_functions(args.liberty)
    log(f"reading the database dump {args.dump}")
    database = Database(args.dump)
    log(f"{len(database.insts)} cells in the database")
    log(f"reading {args.old} and {args.new}")
    old = Graph(read_verilog(args.old), functions, database.directions, "released")
    new = Graph(read_verilog(args.new), functions, database.directions, "new")

    if args.verify:
        verify(new, Graph(read_verilog(args.verify), functions, database.directions, "patched"), args)
        return

    # Simulate every endpoint, then prove the ones that agree.
    old_points = endpoints(old)
    new_points = endpoints(new)
    agree = []
    changed = []
    for point, net in sorted(new_points.items()):
        if point not in old_points:
            changed.append(point)
        elif old.value(old_points[point]) != new.value(net):
            changed.append(point)
        else:
            agree.append(point)
    log(f"{len(new_points)} endpoints: {len(changed)} differ in simulation, {len(agree)} agree")
    pairs = [(old_points[point], new_points[point]) for point in agree]
    proved = prove(pairs, old, new, args.work)
    unproved = [point for index, point in enumerate(agree) if index not in proved]
    log(f"{len(proved)} equal endpoints proved, {len(unproved)} not proved and taken as changed")
    changed.extend(unproved)
    old_named = {name for name, (master, _) in old.netlist.cells.items() if is_named(master)}
    new_named = {name for name, (master, _) in new.netlist.cells.items() if is_named(master)}
    added = sorted(new_named - old_named)
    removed = sorted(old_named - new_named)
    missing = [name for name in old_named & new_named if name not in database.insts]
    if missing:
        raise SystemExit(f"eco_cones: {len(missing)} registers of both netlists are not in the database, "
                         f"such as {missing[0]}")
    log(f"{len(added)} named cells added, {len(removed)} removed")

    # Released nets that the database still has, by simulated value
    old_by_value = collections.defaultdict(list)
    probe = Patch(old, new, database, args.prefix, {}, {}, set())
    for net in old.driver:
        if net == old.source(net) and old.leaf(net) is None and probe.old_in_database(net):
            old_by_value[old.value(net)].append(net)

    # Build the changed cones, proving each database net taken for a new one, until every
    # candidate is settled.
    reuse = {}
    refused = set()
    for round_index in range(10):
        patch = Patch(old, new, database, args.prefix, old_by_value, reuse, refused)
        for name in added:
            patch.add_named(name)
        targets = {}
        pending = []
        for point in sorted(changed):
            net = new_points[point]
            name, pin = point
            if name in patch.new_cells:
                patch.new_cells[name]["pins"][pin] = patch.resolve(net, pending)
            else:
                targets[point] = patch.resolve(net, pending)
        if not pending:
            break
        proved = prove(pending, old, new, args.work)
        for index, (old_net, new_net) in enumerate(pending):
            if index in proved and new_net not in reuse:
                reuse[new_net] = old_net
        settled = {new_net for _, new_net in pending}
        refused.update(settled - set(reuse))
        log(f"round {round_index + 1}: {len(settled & set(reuse))} of {len(settled)} new nets proved equal "
            f"to database nets ({len(pending)} candidates)")
    else:
        raise SystemExit("eco_cones: database net candidates did not settle")
    write_plan(patch, targets, removed, changed, args)


SCAN_PIN = re.compile(r"^(SI|SE|scan_in.*|scan_out.*)$")


def verify(reference, patched, args):
    """Prove every endpoint of the new netlist equal in the patched one. Scan connections,
    which the new netlist lacks, are listed apart."""
    reference_points = endpoints(reference)
    patched_points = endpoints(patched)
    missing = sorted(point for point in reference_points if point not in patched_points)
    common = sorted(point for point in reference_points if point in patched_points)
    pairs = [(reference_points[point], patched_points[point]) for point in common]
    differ = [index for index, (a, b) in enumerate(pairs) if reference.value(a) != patched.value(b)]
    proved = prove(pairs, reference, patched, args.work)
    failed = [common[index] for index in range(len(common)) if index not in proved]
    scan = [point for point in failed if SCAN_PIN.match(point[1])]
    logic = [point for point in failed if not SCAN_PIN.match(point[1])]
    with open(args.report, "w") as handle:
        handle.write(f"endpoints of the new netlist: {len(reference_points)}\n")
        handle.write(f"missing in the patched netlist: {len(missing)}\n")
        handle.write(f"proved equal: {len(proved)} of {len(common)}\n")
        handle.write(f"differing in simulation: {len(differ)}\n")
        handle.write(f"not proved, scan connections: {len(scan)}\n")
        handle.write(f"not proved, logic: {len(logic)}\n")
        for point in missing + logic:
            handle.write(f"  {point[0]}/{point[1]}\n")
    log(f"verify: {len(proved)} of {len(common)} endpoints proved equal, {len(missing)} missing, "
        f"{len(scan)} scan connections and {len(logic)} logic endpoints not proved")
    if missing or logic:
        raise SystemExit(f"eco_cones: the patched netlist differs from the new one, see {args.report}")


def write_plan(patch, targets, removed, changed, args):
    database = patch.db
    notes = []

    # Endpoints: output ports through their own buffers, every other pin directly.
    for point, net in sorted(targets.items()):
        if point[0] == "port":
            port_net = database.ports[point[1]]["net"]
            driver = database.net_driver.get(port_net)
            if driver is None or driver[0] == "PORT" or base_type(database.insts[driver[0]]["master"]) != "BUF" \
                    or database.loads(port_net) != [("PORT", point[1])]:
                raise SystemExit(f"eco_cones: output port {point[1]} has no buffer of its own")
            patch.rewire[(driver[0], "A")] = net
        else:
            patch.rewire[point] = net

    # Give each constant pin a tie cell of its own, placed at its load.
    for cell_name, cell in list(patch.new_cells.items()):
        for pin, net in list(cell["pins"].items()):
            if isinstance(net, tuple):
                cell["pins"][pin] = add_tie(patch, net[1], cell_name)
    for point, net in list(patch.rewire.items()):
        if isinstance(net, tuple):
            patch.rewire[point] = add_tie(patch, net[1], point[0])

    # Removed registers leave their scan chain: each successor takes the SI of the first
    # flop upstream that stays.
    removed_set = set(name for name in removed if name in database.insts)
    for name in sorted(removed_set):
        qn = database.pins[name].get("QN")
        successor = scan_successor(database, qn) if qn else None
        if successor is None:
            if database.insts[name]["master"].startswith("SDF"):
                notes.append(f"scan: removed {name} had no chain successor")
            continue
        if successor[0] in removed_set:
            continue
        source = database.pins[name].get("SI")
        upstream = scan_predecessor(database, source)
        while upstream in removed_set:
            source = database.pins[upstream].get("SI")
            upstream = scan_predecessor(database, source)
        patch.rewire[successor] = source
        notes.append(f"scan: {successor[0]}/{successor[1]} takes the chain from {upstream} past the removed {name}")

    # Loads of every net once the edits are made
    pins_on = collections.defaultdict(set)
    for net, pins in database.net_pins.items():
        for inst, pin, direction in pins:
            if direction != "OUTPUT":
                pins_on[net].add((inst, pin))
    for (inst, pin), net in patch.rewire.items():
        old_net = database.pins[inst].get(pin)
        if old_net is not None:
            pins_on[old_net].discard((inst, pin))
        pins_on[net].add((inst, pin))
    for name, cell in patch.new_cells.items():
        for pin, net in cell["pins"].items():
            if not new_output(patch, cell, pin):
                pins_on[net].add((name, pin))
    for name in removed_set:
        for pin, net in database.pins[name].items():
            pins_on[net].discard((name, pin))

    # Sweep the cells whose outputs had loads and have none now.
    dead = set(removed_set)
    queue = collections.deque(sorted(pins_on))
    while queue:
        net = queue.popleft()
        driver = database.net_driver.get(net)
        if driver is None or driver[0] == "PORT" or driver[0] in dead or pins_on[net]:
            continue
        inst = driver[0]
        master = database.insts[inst]["master"]
        if is_named(master):
            continue
        outputs = [database.pins[inst][pin] for pin in database.pins[inst]
                   if database.directions.get((master, pin)) == "OUTPUT"]
        if any(pins_on[output] for output in outputs):
            continue
        if not any(database.loads(output) for output in outputs):
            continue
        dead.add(inst)
        for pin, other in database.pins[inst].items():
            if (inst, pin) in pins_on[other]:
                pins_on[other].discard((inst, pin))
                queue.append(other)
    swept = sorted(dead - removed_set)

    # Place the new cells, then give their clock and scan enable pins the nearest branch,
    # and join the new scan flops to a chain.
    places = place_cells(patch)
    choose_branches(patch, places, dead)
    notes.extend(stitch_new_flops(patch, places, dead))

    with open(args.plan, "w") as handle:
        for net in sorted(patch.new_nets):
            handle.write(f"net\t{net}\n")
        for name, cell in sorted(patch.new_cells.items()):
            x, y = places[name]
            handle.write(f"cell\t{name}\t{cell['master']}\t{int(x)}\t{int(y)}\n")
        for name, cell in sorted(patch.new_cells.items()):
            for pin, net in sorted(cell["pins"].items()):
                handle.write(f"connect\t{name}\t{pin}\t{net}\n")
        for (inst, pin), net in sorted(patch.rewire.items()):
            if inst not in dead:
                handle.write(f"connect\t{inst}\t{pin}\t{net}\n")
        for inst in sorted(dead):
            handle.write(f"remove\t{inst}\n")

    registers = sorted(name for name, cell in patch.new_cells.items() if cell.get("named"))
    logic = len(patch.new_cells) - len(registers)
    with open(args.report, "w") as handle:
        handle.write(f"endpoints changed: {len(changed)}\n")
        handle.write(f"registers and clock gates added: {len(registers)}\n")
        for name in registers:
            handle.write(f"  {name} {patch.new_cells[name]['master']}\n")
        handle.write(f"registers and clock gates removed: {len(removed)}\n")
        for name in removed:
            handle.write(f"  {name}\n")
        handle.write(f"logic cells added: {logic}\n")
        handle.write(f"cells swept: {len(swept)}\n")
        handle.write(f"database nets taken for new logic: {len(patch.reuse)}\n")
        handle.write(f"pins connected again: {len(patch.rewire)}\n")
        for note in notes:
            handle.write(note + "\n")
        handle.write("changed endpoints:\n")
        for point in sorted(changed):
            handle.write(f"  {point[0]}/{point[1]}\n")
    log(f"plan: {len(patch.new_cells)} cells added ({len(registers)} registers and clock gates), "
        f"{len(dead)} removed ({len(swept)} swept), {len(patch.rewire)} pins connected again")


def add_tie(patch, value, load):
    net = patch.unique("net")
    patch.new_nets.add(net)
    master, pin = TIE[value]
    patch.new_cells[patch.unique("tie")] = {"master": master, "pins": {pin: net}, "tie_at": load}
    return net


def new_output(patch, cell, pin):
    name = cell.get("from")
    if name is None:
        return pin in ("H", "L")
    return patch.new.driver.get(patch.new.netlist.cells[name][1].get(pin)) == (name, pin)


def scan_predecessor(database, net):
    """The flop or latch whose output reaches a chain net, through buffers."""
    for _ in range(8):
        driver = database.net_driver.get(net)
        if driver is None or driver[0] == "PORT":
            return None
        master = database.insts[driver[0]]["master"]
        if base_type(master) == "BUF":
            net = database.pins[driver[0]].get("A")
            continue
        return driver[0]
    return None


def scan_successor(database, net, depth=0):
    """The chain pin fed from a flop's output net, through buffers."""
    for inst, pin, direction in database.net_pins.get(net, []):
        if direction == "OUTPUT" or inst == "PORT":
            continue
        master = database.insts[inst]["master"]
        if pin == "SI" and master.startswith("SDF"):
            return (inst, pin)
        if master.startswith("DLL") and inst.startswith("scan_lockup") and pin == "D":
            return (inst, pin)
        if inst.startswith("scan_output") and pin == "A":
            return (inst, pin)
    if depth < 6:
        for inst, pin, direction in database.net_pins.get(net, []):
            if direction == "OUTPUT" or inst == "PORT":
                continue
            if base_type(database.insts[inst]["master"]) == "BUF" and pin == "A":
                found = scan_successor(database, database.pins[inst].get("Y"), depth + 1)
                if found:
                    return found
    return None


def place_cells(patch):
    """Each new cell at the mean of its nets, with the database's pins fixed."""
    database = patch.db
    skip = ("CLK", "SE", "SI")
    on_net = collections.defaultdict(list)
    for name, cell in patch.new_cells.items():
        for pin, net in cell["pins"].items():
            if pin not in skip:
                on_net[net].append(name)
    rewired = collections.defaultdict(list)
    for (inst, pin), net in patch.rewire.items():
        if inst in database.insts:
            rewired[net].append(database.position(inst))
    fixed = {}
    for net in on_net:
        points = list(rewired.get(net, []))
        if net not in patch.new_nets:
            pins = database.net_pins.get(net, [])
            if len(pins) <= 32:
                points += [database.position(inst, pin) for inst, pin, _ in pins]
            elif net in database.net_driver:
                points.append(database.position(*database.net_driver[net]))
        fixed[net] = points
    places = {}
    for name, cell in patch.new_cells.items():
        points = []
        if "tie_at" in cell:
            load = cell["tie_at"]
            if load in database.insts:
                points = [database.position(load)]
        else:
            for pin, net in cell["pins"].items():
                if pin not in skip:
                    points += fixed.get(net, [])
        places[name] = mean(points) if points else None
    seeded = [place for place in places.values() if place is not None]
    core = database.core
    fallback = mean(seeded) if seeded else ((core[0] + core[2]) / 2, (core[1] + core[3]) / 2)
    for name in places:
        if places[name] is None:
            places[name] = fallback
    for _ in range(40):
        moved = {}
        for name, cell in patch.new_cells.items():
            if "tie_at" in cell:
                continue
            points = []
            for pin, net in cell["pins"].items():
                if pin in skip:
                    continue
                members = [places[other] for other in on_net[net] if other != name] + fixed.get(net, [])
                if members:
                    points.append(mean(members))
            moved[name] = mean(points) if points else places[name]
        places.update(moved)
    for name, cell in patch.new_cells.items():
        if cell.get("tie_at") in patch.new_cells:
            places[name] = places[cell["tie_at"]]
    return {name: off_blocks(place, database) for name, place in places.items()}


def mean(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def nearest(options, target):
    return min(options, key=lambda item: abs(item[0][0] - target[0]) + abs(item[0][1] - target[1]))[1]


def off_blocks(point, database):
    """Move a point out of any macro or partition, to the nearest edge beyond its halo."""
    x, y = point
    margin = 2000
    for _ in range(4):
        inside = False
        for box in database.blocks:
            if box[0] - margin < x < box[2] + margin and box[1] - margin < y < box[3] + margin:
                inside = True
                moves = [(x - box[0] + margin, box[0] - margin, y), (box[2] + margin - x, box[2] + margin, y),
                         (y - box[1] + margin, x, box[1] - margin), (box[3] + margin - y, x, box[3] + margin)]
                _, x, y = min(moves)
        if not inside:
            break
    core = database.core
    return (min(max(x, core[0]), core[2]), min(max(y, core[1]), core[3]))


def family(database, net, dead, depth=0):
    """A net and its copies behind the flow's buffers (repair and clock tree buffers)."""
    found = [net]
    if depth > 16:
        return found
    for inst, pin, direction in database.net_pins.get(net, []):
        if inst == "PORT" or direction == "OUTPUT" or pin != "A" or inst in dead:
            continue
        if base_type(database.insts[inst]["master"]) != "BUF" or inst.startswith("scan_"):
            continue
        output = database.pins[inst].get("Y")
        if output and not any(other == "PORT" for other, _, _ in database.net_pins.get(output, [])):
            found.extend(family(database, output, dead, depth + 1))
    return found


def choose_branches(patch, places, dead):
    """Clock pins of new cells on the nearest leaf of their clock, other pins on the
    nearest buffered copy of their net, scan enables on the nearest enable branch."""
    database = patch.db
    cache = {}
    for name, cell in patch.new_cells.items():
        place = places[name]
        for pin, net in list(cell["pins"].items()):
            if net in patch.new_nets or new_output(patch, cell, pin):
                continue
            if (net, pin == "CLK") not in cache:
                options = []
                for member in family(database, net, dead):
                    loads = [(inst, other_pin) for inst, other_pin in database.loads(member)
                             if inst != "PORT" and inst not in dead]
                    if pin == "CLK" and not any(other_pin == "CLK" for _, other_pin in loads):
                        continue
                    if loads:
                        options.append((mean([database.position(inst) for inst, _ in loads]), member))
                cache[(net, pin == "CLK")] = options
            options = cache[(net, pin == "CLK")]
            if options:
                cell["pins"][pin] = nearest(options, place)
    enable = database.ports.get("scan_en")
    options = []
    if enable is not None:
        for member in family(database, enable["net"], dead):
            loads = [database.position(inst) for inst, pin in database.loads(member) if pin == "SE" and inst not in dead]
            if loads:
                options.append((mean(loads), member))
    for name, cell in patch.new_cells.items():
        if cell.get("scan"):
            if not options:
                raise SystemExit("eco_cones: no scan enable branch for the new scan flops")
            cell["pins"]["SE"] = nearest(options, places[name])


def clock_root(database, net, depth=0):
    """Clock port that a database clock net comes from, through buffers, gates and muxes."""
    while depth < 64:
        driver = database.net_driver.get(net)
        if driver is None:
            return None
        if driver[0] == "PORT":
            return driver[1]
        inst = driver[0]
        pins = database.pins[inst]
        master = database.insts[inst]["master"]
        if master.startswith("ICG"):
            net = pins.get("CLK")
        elif "A" in pins and base_type(master) in ("BUF", "INV"):
            net = pins["A"]
        else:
            inputs = [other for pin, other in pins.items() if database.directions.get((master, pin)) == "INPUT"]
            roots = {clock_root(database, other, depth + 1) for other in inputs} - {None}
            roots = {root for root in roots if "clk" in root and root != "scan_clk"}
            return min(roots) if roots else None
        depth += 1
    return None


def stitch_new_flops(patch, places, dead):
    """Put each new scan flop in the chain right after the nearest flop of its clock and
    edge whose successor is a scan flop, so that no segment ends on a new flop."""
    database = patch.db
    notes = []
    by_group = collections.defaultdict(list)
    roots = {}
    for inst, data in database.insts.items():
        if data["master"].startswith("SDF") and inst not in dead:
            clock = database.pins[inst].get("CLK")
            if clock not in roots:
                roots[clock] = clock_root(database, clock)
            by_group[(roots[clock], data["master"][:4])].append((data["center"], inst))
    gates = {cell["pins"].get("GCLK"): cell for cell in patch.new_cells.values() if "GCLK" in cell["pins"]}
    inserted = collections.defaultdict(list)
    for name, cell in sorted(patch.new_cells.items()):
        if not cell.get("scan"):
            continue
        clock = cell["pins"].get("CLK")
        if clock in gates:
            clock = gates[clock]["pins"].get("CLK")
        root = clock_root(database, clock)
        place = places[name]
        group = sorted(by_group.get((root, cell["master"][:4]), []),
                       key=lambda item: abs(item[0][0] - place[0]) + abs(item[0][1] - place[1]))
        chosen = None
        for _, inst in group[:64]:
            successor = scan_successor(database, database.pins[inst].get("QN"))
            if successor and successor[1] == "SI" and successor[0] not in dead and successor not in patch.rewire:
                chosen = (inst, successor)
                break
        if chosen is None:
            cell["pins"]["SI"] = cell["pins"]["QN"]
            notes.append(f"scan: {name} joins no chain (no flop of {root} nearby), its SI is fed from its QN")
            continue
        inserted[chosen].append(name)
    for (inst, successor), names in sorted(inserted.items()):
        source = database.pins[successor[0]]["SI"]
        for name in names:
            patch.new_cells[name]["pins"]["SI"] = source
            source = patch.new_cells[name]["pins"]["QN"]
        patch.rewire[successor] = source
        notes.append(f"scan: {', '.join(names)} join the chain after {inst}, ahead of {successor[0]}")
    return notes


if __name__ == "__main__":
    main()
