#!/usr/bin/env python3
"""Functional patch of a routed netlist towards a resynthesized one.

No tool computes a functional ECO patch, so this one is found by simulation.
Both netlists are simulated bit-parallel on the same random values of their
state: every register output (matched by register name), input port and
macro output. A register, macro input, clock-gate enable or output port
whose value differs is a changed endpoint. Its fan-in cone in the new netlist
is copied into the old one, stopping at nets that the old netlist already
has with the same values. Where a gate of the old netlist computes the same
cell function as the new gate and drives only pins that want the new value,
only its changed inputs are rewired. The result is an OpenROAD Tcl file of
database edits; the patched netlist is simulated again on new random values
before it is written, and sign-off's equivalence check proves it.

A register is matched by name, by a line "OLD NEW" of the names file
where synthesis named it differently, or else by the values at its input.

Usage: cone_patch.py [--prefix=NAME] OLD_NETLIST NEW_NETLIST OUT_TCL REPORT NAMES LIBERTY...

New cells and nets are named NAME_cell_N and NAME_net_N (NAME is eco1
unless given), so that a later ECO on a patched database names its own
apart from those of the earlier one.
"""

import gzip
import random
import re
import sys
from collections import defaultdict

PREFIX = "eco1"
SEED_WIDTH = 12288
WIDTH = SEED_WIDTH
MASK = (1 << WIDTH) - 1


def use_seeds(count):
    global WIDTH, MASK
    WIDTH = SEED_WIDTH * count
    MASK = (1 << WIDTH) - 1
# A net whose values are nearly constant is never matched by value, since
# two different rare functions can show the same few ones.
MIN_MINORITY = 96


# Liberty

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                char = text[index]
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            cells[name] = parse_cell(body)
    return cells


def parse_cell(body):
    cell = {"inputs": [], "outputs": {}, "kind": "logic", "buses": {}}
    if re.search(r"\b(ff|latch|statetable)\s*\(", body):
        cell["kind"] = "sequential"
    if re.search(r"clock_gating_integrated_cell", body):
        cell["kind"] = "clock_gate"
    if re.search(r"\bis_macro_cell\s*:\s*true|memory\s*\(", body) or re.search(r"\n\s*bus\s*\(", body):
        cell["kind"] = "macro"
    for match in re.finditer(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        direction = re.search(r"direction\s*:\s*\"?(\w+)", body[match.end():match.end() + 400])
        cell["buses"][match.group(1)] = direction.group(1) if direction else "input"
    for match in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
        name = match.group(1)
        chunk = body[match.end():match.end() + 4000]
        direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
        function = re.match(r"(?:(?!\n\s*pin\s*\().)*?\bfunction\s*:\s*\"([^\"]*)\"", chunk, re.S)
        if direction and direction.group(1) == "output":
            cell["outputs"][name] = function.group(1) if function else None
        elif direction:
            cell["inputs"].append(name)
    return cell


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!()*&+|^']|[01]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            right = parse_xor()
            left = ("or", left, right)
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            right = parse_and()
            left = ("xor", left, right)
        return left

    def parse_and():
        left = parse_not()
        while peek() in ("*", "&") or (peek() is not None and peek() not in (")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            right = parse_not()
            left = ("and", left, right)
        return left

    def parse_not():
        if peek() == "!":
            take()
            return ("not", parse_not())
        node = parse_atom()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_atom():
        token = take()
        if token == "(":
            node = parse_or()
            take()
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("pin", token)

    tree = parse_or()

    def evaluate(node, values):
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return MASK if node[1] else 0
        if kind == "not":
            return ~evaluate(node[1], values) & MASK
        left = evaluate(node[1], values)
        right = evaluate(node[2], values)
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right

    return lambda values: evaluate(tree, values)


# Verilog netlists as written by Yosys and OpenROAD

class Netlist:
    def __init__(self, path, cells):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.alias = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(");") + 2:]
        for statement in split_statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            head = words[0]
            if head in ("input", "output"):
                for name in expand_declaration(words[1]):
                    (self.inputs if head == "input" else self.outputs).append(name)
            elif head in ("wire", "endmodule", "reg"):
                continue
            elif head == "assign":
                left, right = [side.strip() for side in words[1].split("=", 1)]
                self.alias[normal(left)] = normal(right)
            else:
                match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
                if not match:
                    raise SystemExit(f"cone_patch: cannot read statement: {statement[:120]}")
                master, name, pins = match.groups()
                name = name[1:] if name.startswith("\\") else name
                connections = {}
                for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", pins):
                    net = net.strip()
                    if net.startswith("{"):
                        bits = re.findall(r"\\\S+\s|[^\s,{}]+", net)
                        for index, bit in enumerate(bits):
                            connections[f"{pin}[{len(bits) - 1 - index}]"] = normal(bit)
                    elif net:
                        connections[pin] = normal(net)
                if not connections:
                    continue
                if master not in cells:
                    raise SystemExit(f"cone_patch: no Liberty cell {master} for {name}")
                self.instances[name] = (master, connections)
        self.cells = cells
        self.resolve_aliases()
        self.index()

    def resolve_aliases(self):
        def root(net):
            seen = set()
            while net in self.alias and net not in seen:
                seen.add(net)
                net = self.alias[net]
            return net
        for name, (master, connections) in self.instances.items():
            for pin in connections:
                connections[pin] = root(connections[pin])
        self.port_net = {port: root(port) for port in self.inputs + self.outputs}

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, connections) in self.instances.items():
            cell = self.cells[master]
            for pin, net in connections.items():
                if is_output(cell, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.inputs:
            self.driver.setdefault(self.port_net[port], ("port", port))


def is_output(cell, pin):
    return pin in cell["outputs"] or cell["buses"].get(pin.split("[")[0]) == "output"


def split_statements(body):
    statement = []
    for line in body.splitlines():
        statement.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(statement).strip().rstrip(";").strip()
            statement = []


def expand_declaration(text):
    text = text.strip()
    match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", text)
    names = []
    if match:
        high, low, rest = int(match.group(1)), int(match.group(2)), match.group(3)
        for name in rest.split(","):
            name = name.strip()
            step = 1 if high >= low else -1
            for bit in range(low, high + step, step):
                names.append(f"{name}[{bit}]")
    else:
        names = [name.strip() for name in text.split(",")]
    return [normal(name) for name in names if name]


def normal(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].strip()
    return net


def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


# simulation

# The values come in short segments of three kinds. In the first each state
# bit takes its own density of ones, so that wide conditions (an enable
# behind many terms) are met. In the second every bit of one index takes the
# same value, with a little noise, so that buses often equal each other and
# a comparison of two buses is met both ways. In the third every bit takes
# one density, often near 0 or 1, so that long carries and all-zero or
# all-one buses are met.
SEGMENT = 128
DENSITIES = [(6, 1), (4, 1), (2, 1), (1, 1), (2, 0), (4, 0), (6, 0)]


def random_word(generator, words, sparse):
    word = generator.getrandbits(SEGMENT)
    for _ in range(words - 1):
        other = generator.getrandbits(SEGMENT)
        word = word & other if sparse else word | other
    return word


def values_for(key, seeds):
    return sum(values_for_seed(key, seed) << (index * SEED_WIDTH) for index, seed in enumerate(seeds))


def values_for_seed(key, seed):
    generator = random.Random(f"{seed}:{key}")
    index = re.search(r"\[(\d+)\]", key)
    index = index.group(1) if index else "none"
    bits = 0
    for segment in range(SEED_WIDTH // SEGMENT):
        if segment % 3 == 1:
            shared = random.Random(f"{seed}:{segment}:{index}")
            word = random_word(shared, *shared.choice(DENSITIES))
            noise = random_word(generator, 6, 1) if segment % 2 else 0
            word ^= noise
        elif segment % 3 == 2:
            density = random.Random(f"{seed}:{segment}").choice(DENSITIES)
            word = random_word(generator, *density)
        else:
            word = random_word(generator, *generator.choice(DENSITIES))
        bits |= word << (segment * SEGMENT)
    return bits


SIMULATED = {}


def simulate(netlist, seeds, forced, alias=None, keep=True):
    """Values of every net for the seeds, side by side; each seed's run is kept."""
    alias = alias or {}
    runs = []
    for seed in seeds:
        key = (id(netlist), seed, tuple(sorted(alias.items())))
        if key not in SIMULATED or not keep:
            SIMULATED[key] = simulate_seed(netlist, seed, forced, alias)
        runs.append(SIMULATED[key])
    if len(runs) == 1:
        return runs[0]
    return {net: sum(run.get(net, 0) << (index * SEED_WIDTH) for index, run in enumerate(runs))
            for net in runs[0]}


def simulate_seed(netlist, seed, forced, alias):
    """Values of every net from random state for one seed; forced maps ports to values."""
    global WIDTH, MASK
    width, mask = WIDTH, MASK
    WIDTH, MASK = SEED_WIDTH, (1 << SEED_WIDTH) - 1
    try:
        return simulate_values(netlist, [seed], forced, alias)
    finally:
        WIDTH, MASK = width, mask


def simulate_values(netlist, seeds, forced, alias):
    value = {"1'b0": 0, "1'b1": MASK, "1'h0": 0, "1'h1": MASK}
    for port in netlist.inputs:
        value[netlist.port_net[port]] = forced.get(port, values_for("port:" + port, seeds))
    pending = {}
    ready = []
    for name, (master, connections) in netlist.instances.items():
        cell = netlist.cells[master]
        if cell["kind"] == "logic" and cell["outputs"]:
            inputs = [connections[pin] for pin in cell["inputs"] if pin in connections]
            pending[name] = inputs
        elif cell["kind"] == "sequential":
            for pin, net in connections.items():
                if pin in cell["outputs"]:
                    key = register_key(name)
                    value[net] = values_for("reg:" + alias.get(key, key) + ":" + pin, seeds)
        elif cell["kind"] == "macro":
            for pin, net in connections.items():
                if is_output(cell, pin):
                    value[net] = values_for("macro:" + name + ":" + pin, seeds)
        elif cell["kind"] == "clock_gate":
            for pin, net in connections.items():
                if pin in cell["outputs"]:
                    value[net] = MASK
    waiting = defaultdict(list)
    missing = {}
    for name, inputs in pending.items():
        unknown = [net for net in inputs if net not in value]
        missing[name] = len(set(unknown))
        for net in set(unknown):
            waiting[net].append(name)
        if not unknown:
            ready.append(name)
    functions = {}
    while ready:
        name = ready.pop()
        master, connections = netlist.instances[name]
        cell = netlist.cells[master]
        inputs = {pin: value.get(connections.get(pin), 0) for pin in cell["inputs"]}
        for pin, function in cell["outputs"].items():
            if pin not in connections:
                continue
            key = (master, pin)
            if key not in functions:
                functions[key] = compile_function(function)
            net = connections[pin]
            value[net] = functions[key](inputs)
            for follower in waiting.pop(net, []):
                missing[follower] -= 1
                if missing[follower] == 0:
                    ready.append(follower)
    stuck = [name for name, count in missing.items() if count > 0]
    if stuck:
        raise SystemExit(f"cone_patch: {len(stuck)} gates never evaluated (a loop or an undriven net), e.g. {stuck[:5]}")
    return value


def endpoints(netlist, alias=None):
    """Endpoint key -> net, for register and clock-gate inputs, macro inputs and outputs."""
    alias = alias or {}
    points = {}
    for name, (master, connections) in netlist.instances.items():
        cell = netlist.cells[master]
        if cell["kind"] == "sequential":
            if "D" in connections:
                key = register_key(name)
                points["reg:" + alias.get(key, key)] = connections["D"]
        elif cell["kind"] == "clock_gate":
            if "ENA" in connections:
                points["gate:" + name + ":ENA"] = connections["ENA"]
        elif cell["kind"] == "macro":
            for pin, net in connections.items():
                if not is_output(cell, pin) and not pin.lower().startswith("clk"):
                    points["macro:" + name + ":" + pin] = net
    for port in netlist.outputs:
        if not port.startswith("scan_out"):
            points["port:" + port] = netlist.port_net[port]
    return points


def varied(bits):
    ones = bin(bits).count("1")
    return min(ones, WIDTH - ones) >= MIN_MINORITY


def support_finder(netlist, cells, alias):
    """The state bits that a net depends on, by register, port or macro pin."""
    memo = {}

    def support(net):
        if net in memo:
            return memo[net]
        order = [net]
        while order:
            current = order[-1]
            if current in memo:
                order.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                memo[current] = frozenset()
                order.pop()
                continue
            if driver[0] == "port":
                memo[current] = frozenset(["port:" + driver[1]])
                order.pop()
                continue
            master, connections = netlist.instances[driver[0]]
            kind = cells[master]["kind"]
            if kind == "sequential":
                key = register_key(driver[0])
                memo[current] = frozenset(["reg:" + alias.get(key, key)])
                order.pop()
                continue
            if kind != "logic":
                memo[current] = frozenset([kind + ":" + driver[0] + ":" + driver[1]])
                order.pop()
                continue
            inputs = [connections[pin] for pin in cells[master]["inputs"] if pin in connections]
            todo = [n for n in inputs if n not in memo]
            if todo:
                order.extend(todo)
                continue
            memo[current] = frozenset().union(*[memo[n] for n in inputs])
            order.pop()
        return memo[net]

    return support


# Where a net depends on few state bits, the values settle nothing: a rare
# difference between two cones may hide in the few combinations that the
# random values miss. Two such cones are compared on every combination.
EXHAUSTIVE_BITS = 16


def cone_values(netlist, cells, alias, net, patterns):
    """Values of a net for the given values of its support, by leaf key."""
    memo = {}
    order = [net]
    while order:
        current = order[-1]
        if current in memo:
            order.pop()
            continue
        if current in ("1'b0", "1'b1"):
            memo[current] = 0 if current == "1'b0" else (1 << WIDTH_EXHAUSTIVE) - 1
            order.pop()
            continue
        driver = netlist.driver.get(current)
        key = None
        if driver is None:
            memo[current] = 0
        elif driver[0] == "port":
            key = "port:" + driver[1]
        else:
            master, connections = netlist.instances[driver[0]]
            kind = cells[master]["kind"]
            if kind == "sequential":
                name = register_key(driver[0])
                key = "reg:" + alias.get(name, name)
            elif kind != "logic":
                key = kind + ":" + driver[0] + ":" + driver[1]
            else:
                inputs = {pin: connections[pin] for pin in cells[master]["inputs"] if pin in connections}
                todo = [n for n in inputs.values() if n not in memo]
                if todo:
                    order.extend(todo)
                    continue
                function_key = (master, driver[1])
                if function_key not in COMPILED:
                    COMPILED[function_key] = compile_function(cells[master]["outputs"][driver[1]])
                function = COMPILED[function_key]
                global MASK
                saved = MASK
                MASK = (1 << WIDTH_EXHAUSTIVE) - 1
                try:
                    memo[current] = function({pin: memo[n] for pin, n in inputs.items()})
                finally:
                    MASK = saved
        if key is not None:
            memo[current] = patterns.get(key, 0)
        order.pop()
    return memo[net]


WIDTH_EXHAUSTIVE = 1 << EXHAUSTIVE_BITS
COMPILED = {}


def exhaustive_patterns(support):
    patterns = {}
    for index, key in enumerate(sorted(support)):
        block = (1 << (1 << index)) - 1
        period = 1 << (index + 1)
        word = 0
        for start in range(1 << index, WIDTH_EXHAUSTIVE, period):
            word |= block << start
        patterns[key] = word
    return patterns


def function_of(netlist, net):
    driver = netlist.driver.get(net)
    if not driver or driver[0] == "port":
        return None
    master, connections = netlist.instances[driver[0]]
    cell = netlist.cells[master]
    if cell["kind"] != "logic":
        return None
    return cell["outputs"].get(driver[1]), tuple(sorted(cell["inputs"]))


class Differs(Exception):
    pass


# proof with Yosys
# Each netlist is written as a module whose inputs are its state (register
# outputs by register name, input ports, macro outputs) and whose outputs
# are its endpoints, and Yosys proves each output of the two equal.

def port_name(key):
    return "p_" + re.sub(r"[^A-Za-z0-9_]", "_", key)


def cut_leaves(netlist, alias, cells):
    forced = {"scan_en": "1'b0"}
    leaves = {}
    for port in netlist.inputs:
        leaves[netlist.port_net[port]] = forced.get(port, port_name("port:" + port))
    for name, (master, connections) in netlist.instances.items():
        cell = cells[master]
        for pin, net in connections.items():
            if not is_output(cell, pin):
                continue
            if cell["kind"] == "sequential":
                key = register_key(name)
                leaves[net] = port_name("reg:" + alias.get(key, key) + ":" + pin)
            elif cell["kind"] == "macro":
                leaves[net] = port_name("macro:" + name + ":" + pin)
            elif cell["kind"] == "clock_gate":
                leaves[net] = "1'b1"
    return leaves


def write_cut(netlist, alias, path, module, keys, cells, inputs):
    leaves = cut_leaves(netlist, alias, cells)
    points = endpoints(netlist, alias)
    wire = {}

    def net_name(net):
        if net in ("1'b0", "1'b1"):
            return net
        if net in leaves:
            return leaves[net]
        if net not in wire:
            wire[net] = f"{module}_n{len(wire)}"
        return wire[net]

    body = []
    for index, (name, (master, connections)) in enumerate(sorted(netlist.instances.items())):
        cell = cells[master]
        if cell["kind"] != "logic" or not cell["outputs"]:
            continue
        pins = ", ".join(f".{pin}({net_name(net)})" for pin, net in sorted(connections.items()))
        body.append(f"  {master} {module}_g{index} ({pins});")
    with open(path, "w") as stream:
        stream.write(f"module {module} (" + ", ".join(inputs + [port_name(key) for key in keys]) + ");\n")
        for name in inputs:
            stream.write(f"  input {name};\n")
        for key in keys:
            stream.write(f"  output {port_name(key)};\n")
        for name in sorted(set(wire.values())):
            stream.write(f"  wire {name};\n")
        stream.write("\n".join(body) + "\n")
        for key in keys:
            stream.write(f"  assign {port_name(key)} = {net_name(points[key])};\n")
        stream.write("endmodule\n")


def prove(old, old_alias, new, new_alias, keys, cells, liberty, folder):
    """Endpoint keys that Yosys does not prove equal."""
    import os
    import subprocess
    os.makedirs(folder, exist_ok=True)
    keys = sorted(keys)
    inputs = set()
    for netlist, alias in ((old, old_alias), (new, new_alias)):
        inputs |= {name for name in cut_leaves(netlist, alias, cells).values() if name.startswith("p_")}
    inputs = sorted(inputs)
    write_cut(old, old_alias, f"{folder}/gold.v", "gold", keys, cells, inputs)
    write_cut(new, new_alias, f"{folder}/gate.v", "gate", keys, cells, inputs)
    script = [f"read_liberty -ignore_miss_func -ignore_miss_dir {path}" for path in liberty
              if "fakeram" not in path]
    script += [f"read_verilog {folder}/gold.v {folder}/gate.v", "proc", "flatten", "opt_clean",
               "equiv_make gold gate equiv", "hierarchy -top equiv", "equiv_simple -undef",
               "equiv_status"]
    with open(f"{folder}/prove.ys", "w") as stream:
        stream.write("\n".join(script) + "\n")
    run = subprocess.run(["yosys", "-q", "-l", f"{folder}/prove.log", "-s", f"{folder}/prove.ys"],
                         capture_output=True, text=True)
    log = open(f"{folder}/prove.log").read()
    summary = re.search(r"Found (\d+) \$equiv cells in equiv:.*?Of those cells (\d+) are proven and (\d+) are unproven",
                        log, re.S)
    if run.returncode != 0 or not summary:
        raise SystemExit(f"cone_patch: the proof did not run; see {folder}/prove.log")
    names = {port_name(key): key for key in keys}
    unproven = set()
    for line in re.findall(r"Unproven \$equiv [^:]*: (\S+) (\S+)", log):
        signal = line[0].lstrip("\\")
        if signal in names:
            unproven.add(names[signal])
    if int(summary.group(3)) and not unproven:
        raise SystemExit(f"cone_patch: unproven points that name no endpoint; see {folder}/prove.log")
    return unproven


def main():
    global PREFIX
    arguments = sys.argv[1:]
    if arguments and arguments[0].startswith("--prefix="):
        PREFIX = arguments.pop(0).split("=", 1)[1]
    old_path, new_path, out_path, report_path, names_path = arguments[:5]
    cells = read_liberty(arguments[5:])
    old = Netlist(old_path, cells)
    new = Netlist(new_path, cells)

    # A patch that a fresh seed shows wrong is found again with that seed's
    # values added, until three fresh seeds agree.
    seeds = [1]
    fresh = iter(range(101, 200))
    while True:
        try:
            attempt(old, new, cells, seeds, fresh, out_path, report_path, names_path)
            return
        except Differs as failure:
            print(f"cone_patch: seed {failure.args[0]} shows {failure.args[1]} endpoints wrong; "
                  f"finding the patch again with it", file=sys.stderr)
            seeds.append(failure.args[0])
            if len(seeds) > 8:
                raise SystemExit("cone_patch: no patch that every seed agrees with")


def attempt(old, new, cells, seeds, fresh, out_path, report_path, names_path):
    use_seeds(len(seeds))
    forced = {"scan_en": 0}

    # registers that synthesis named differently
    alias = {}
    renamed = {}
    for line in open(names_path):
        words = line.split("#")[0].split()
        if len(words) == 2:
            alias[words[1]] = words[0]
            renamed[words[0]] = words[1]
    old_value = simulate(old, seeds, forced)
    old_points = endpoints(old)
    while True:
        new_value = simulate(new, seeds, forced, alias)
        new_points = endpoints(new, alias)
        spare_old = {old_value[net]: key for key, net in old_points.items()
                     if key.startswith("reg:") and key not in new_points}
        found = 0
        for key, net in new_points.items():
            if key.startswith("reg:") and key not in old_points and varied(new_value[net]) \
                    and new_value[net] in spare_old:
                alias[key[4:]] = spare_old.pop(new_value[net])[4:]
                found += 1
        if not found:
            break

    # Left-over auto-named registers whose input changed pair with the
    # nearest one by value, if it is close.
    while True:
        new_value = simulate(new, seeds, forced, alias)
        new_points = endpoints(new, alias)
        spare_old = [key for key in old_points if key.startswith("reg:") and key not in new_points
                     and re.match(r"reg:_\d+_$", key)]
        spare_new = [key for key in new_points if key.startswith("reg:") and key not in old_points
                     and re.match(r"reg:_\d+_$", key)]
        pairs = sorted((bin(old_value[old_points[o]] ^ new_value[new_points[n]]).count("1"), o, n)
                       for o in spare_old for n in spare_new)
        if not pairs or pairs[0][0] > WIDTH // 8:
            break
        alias[pairs[0][2][4:]] = pairs[0][1][4:]

    # changed endpoints
    lost = sorted(set(old_points) - set(new_points))
    lost = [key for key in lost if not key.startswith("gate:")]
    if lost:
        raise SystemExit(f"cone_patch: endpoints missing from the new netlist: {lost[:10]}")
    added = sorted(set(new_points) - set(old_points))
    old_support = support_finder(old, cells, {})
    new_support = support_finder(new, cells, alias)
    exhaustive_memo = {}

    def same_function(old_net, new_net, strict=True):
        """For nets of the same values: the same support, and for a small one
        the same value in every combination. Without strict, a large support
        is left to the values even where the two supports differ."""
        support = old_support(old_net) | new_support(new_net)
        if len(support) > EXHAUSTIVE_BITS:
            return not strict or old_support(old_net) == new_support(new_net)
        if strict and old_support(old_net) != new_support(new_net):
            return False
        key = (old_net, new_net)
        if key not in exhaustive_memo:
            patterns = exhaustive_patterns(support)
            exhaustive_memo[key] = cone_values(old, cells, {}, old_net, patterns) \
                == cone_values(new, cells, alias, new_net, patterns)
        return exhaustive_memo[key]

    # An endpoint that depends on a new register has changed, however seldom
    # the values show it (a carry into the top bit of a count).
    new_state = {"reg:" + key[4:] for key in new_points if key.startswith("reg:") and key not in old_points}
    changed = sorted(key for key in new_points if key in old_points
                     and (old_value.get(old_points[key]) != new_value.get(new_points[key])
                          or new_support(new_points[key]) & new_state
                          or not same_function(old_points[key], new_points[key], strict=False)))

    # register instances and their output nets in both netlists
    old_register = {}
    for name, (master, connections) in old.instances.items():
        if cells[master]["kind"] == "sequential":
            old_register[register_key(name)] = name
    for new_key, old_key in alias.items():
        if old_key in old_register:
            old_register[new_key] = old_register[old_key]
    new_flops = []
    for key in added:
        if key.startswith("reg:"):
            new_flops.append(key[4:])
        else:
            raise SystemExit(f"cone_patch: new endpoint that is not a register: {key}")

    # A register that the names file lists takes its new name in the
    # database, so that sign-off matches it by name.
    commands = []
    for old_key, new_key in sorted(renamed.items()):
        old_name = next(n for n in old.instances if register_key(n) == old_key
                        and cells[old.instances[n][0]]["kind"] == "sequential")
        new_name = next(n for n in new.instances if register_key(n) == new_key
                        and cells[new.instances[n][0]]["kind"] == "sequential")
        commands.append(f"rename {old_name} {new_name}")
    counter = [0]
    created = {}
    copied_cells = []
    rewired = []

    def fresh_net():
        counter[0] += 1
        name = f"{PREFIX}_net_{counter[0]}"
        commands.append(f"create_net {name}")
        return name

    # a net of the old netlist with the new net's values
    def realize(new_net):
        if new_net in created:
            return created[new_net]
        bits = new_value.get(new_net)
        if new_net in ("1'b0", "1'b1"):
            tie = by_value.get(MASK if new_net == "1'b1" else 0)
            if not tie:
                raise SystemExit("cone_patch: no tie net in the old netlist")
            created[new_net] = tie[1]
            return tie[1]
        if bits is not None and varied(bits) and bits in by_value \
                and same_function(by_value[bits][1], new_net):
            created[new_net] = by_value[bits][1]
            return by_value[bits][1]
        driver = new.driver.get(new_net)
        if driver is None:
            raise SystemExit(f"cone_patch: new net {new_net} has no driver")
        if driver[0] == "port":
            net = old.port_net[driver[1]]
            created[new_net] = net
            return net
        name, pin = driver
        master, connections = new.instances[name]
        kind = cells[master]["kind"]
        if kind == "logic" and cells[master]["outputs"].get(pin, "").strip("() ") == "A":
            net = realize(connections["A"])
            created[new_net] = net
            return net
        if kind == "sequential":
            key = register_key(name)
            if key in old_register:
                old_master, old_connections = old.instances[old_register[key]]
                net = old_connections.get(pin)
                if net is None:
                    raise SystemExit(f"cone_patch: register {key} has no pin {pin} in the old netlist")
                created[new_net] = net
                return net
            net = fresh_net()
            created[new_net] = net
            return net
        if kind == "macro":
            master_old, connections_old = old.instances[name]
            created[new_net] = connections_old[pin]
            return connections_old[pin]
        if kind != "logic":
            raise SystemExit(f"cone_patch: cannot copy {kind} cell {name}")
        net = fresh_net()
        created[new_net] = net
        counter[0] += 1
        instance = f"{PREFIX}_cell_{counter[0]}"
        commands.append(f"create_cell {instance} {master}")
        copied_cells.append((instance, master))
        for input_pin in cells[master]["inputs"]:
            if input_pin in connections:
                commands.append(f"connect {instance} {input_pin} {realize(connections[input_pin])}")
        commands.append(f"connect {instance} {pin} {net}")
        return net

    # wanted values at old pins, worked from the endpoints towards the inputs
    level = {}

    def level_of(net, stack=None):
        if net in level:
            return level[net]
        order = [net]
        while order:
            current = order[-1]
            driver = old.driver.get(current)
            if not driver or driver[0] == "port" or cells[old.instances[driver[0]][0]]["kind"] != "logic":
                level[current] = 0
                order.pop()
                continue
            master, connections = old.instances[driver[0]]
            inputs = [connections[p] for p in cells[master]["inputs"] if p in connections]
            todo = [n for n in inputs if n not in level]
            if todo:
                order.extend(todo)
                continue
            level[current] = 1 + max((level[n] for n in inputs), default=0)
            order.pop()
        return level[net]

    # The values decide, and the state bits that a net depends on confirm:
    # two nets with the same values but different support are different
    # functions whose difference the values seldom show.
    # old nets by value, for reuse
    # Of several old nets with one value the one nearest the registers is
    # taken. A deep net that shows the same values (the sum of a counter,
    # whose carry the values seldom reach) is less likely the same function.
    by_value = {}
    for net, bits in old_value.items():
        if not varied(bits) and net not in ("1'b0", "1'b1"):
            continue
        rank = level_of(net)
        if bits not in by_value or rank < by_value[bits][0]:
            by_value[bits] = (rank, net)

    # A new net behind buffers stands for its source, so that the pins of one
    # old buffer tree all want the same net and the tree is kept.
    def source(new_net):
        while True:
            driver = new.driver.get(new_net)
            if not driver or driver[0] == "port":
                return new_net
            master, connections = new.instances[driver[0]]
            if cells[master]["kind"] != "logic" or \
                    cells[master]["outputs"].get(driver[1], "").strip("() ") != "A":
                return new_net
            new_net = connections["A"]

    wants = {}
    for key in changed:
        old_net = old_points[key]
        target = source(new_points[key])
        if key.startswith("reg:"):
            wants[(old_register[key[4:]], "D")] = target
        elif key.startswith("gate:"):
            _, name, pin = key.split(":")
            wants[(name, pin)] = target
        elif key.startswith("macro:"):
            _, name, pin = key.split(":")
            wants[(name, pin)] = target
        else:
            raise SystemExit(f"cone_patch: changed output port {key} is not handled")

    new_values = set(new_value.values())
    converted = {}
    pending_nets = {}
    for (name, pin), target in wants.items():
        net = old.instances[name][1][pin]
        pending_nets[net] = level_of(net)
    while pending_nets:
        net = max(pending_nets, key=lambda n: (pending_nets[n], n))
        del pending_nets[net]
        loads = old.loads.get(net, [])
        targets = {wants.get(load) for load in loads}
        is_port = any(old.port_net.get(port) == net for port in old.outputs)
        # A load that wants nothing new while the new netlist nowhere has
        # this net's old value is a change too rare for the values to show
        # (a carry into the top bits of a counter), so it follows the rest.
        obsolete = None in targets and len(targets) == 2 and old_value.get(net) not in new_values
        if obsolete:
            targets.discard(None)
        if len(targets) != 1 or None in targets or is_port:
            continue
        target = targets.pop()
        driver = old.driver.get(net)
        if not driver or driver[0] == "port":
            continue
        master, connections = old.instances[driver[0]]
        cell = cells[master]
        if cell["kind"] != "logic" or len(cell["outputs"]) != 1:
            continue
        new_driver = new.driver.get(target)
        inputs = [connections[p] for p in cell["inputs"] if p in connections]
        if master.startswith("BUF") and len(inputs) == 1:
            upstream = (driver[0], cell["inputs"][0])
        elif new_driver and new_driver[0] != "port" and function_of(old, net) == function_of(new, target) \
                and function_of(old, net)[0] is not None:
            upstream = None
        else:
            if obsolete:
                for load in loads:
                    wants.setdefault(load, target)
            continue
        for load in loads:
            wants.pop(load, None)
        converted[net] = (target, upstream is not None)
        if upstream:
            wants[upstream] = target
            pending_nets[connections[upstream[1]]] = level_of(connections[upstream[1]])
            continue
        new_connections = new.instances[new_driver[0]][1]
        for pin in cell["inputs"]:
            old_input = connections.get(pin)
            new_input = new_connections.get(pin)
            if old_input is None or new_input is None:
                continue
            old_bits = old_value.get(old_input)
            new_bits = new_value.get(new_input)
            if old_bits == new_bits and (varied(old_bits) or old_input in ("1'b0", "1'b1")) \
                    and same_function(old_input, new_input):
                continue
            wants[(driver[0], pin)] = source(new_input)
            pending_nets[old_input] = level_of(old_input)

    # A net that now computes a new value is found under that value only.
    for bits in [bits for bits, (rank, net) in by_value.items() if net in converted]:
        del by_value[bits]
    # A buffer passes the value of its input, so only the gate that was
    # rewired stands for its value.
    for net, (target, through_buffer) in converted.items():
        if not through_buffer:
            created.setdefault(target, net)

    # the remaining wanted pins are rewired to copied cones
    for (name, pin), target in sorted(wants.items()):
        net = realize(target)
        commands.append(f"connect {name} {pin} {net}")
        rewired.append((name, pin))

    # new registers
    for key in new_flops:
        name = next(n for n in new.instances if register_key(n) == key
                    and cells[new.instances[n][0]]["kind"] == "sequential")
        master, connections = new.instances[name]
        commands.append(f"create_flop {name} {master}")
        for pin, net in connections.items():
            if pin in cells[master]["outputs"]:
                commands.append(f"connect {name} {pin} {realize(net)}")
            elif pin == "D":
                commands.append(f"connect {name} D {realize(net)}")
            elif pin != "CLK":
                raise SystemExit(f"cone_patch: new register {name} has pin {pin}")
        clock_driver = new.driver.get(connections["CLK"])
        commands.append(f"clock {name} {clock_driver[1] if clock_driver and clock_driver[0] == 'port' else connections['CLK']}")

    with open(out_path, "w") as stream:
        stream.write("# Generated by eco/cone_patch.py from the routed netlist and the ECO's\n")
        stream.write("# synthesized netlist; read by eco/eco1.tcl. Do not edit.\n")
        for command in commands:
            stream.write(command + "\n")

    # check: the patched old netlist against the new one, on other values
    patched = apply(old, commands, cells)
    check_alias = {new_key: old_key for new_key, old_key in alias.items() if old_key not in renamed}
    for seed in [next(fresh) for _ in range(3)]:
        use_seeds(1)
        patched_value = simulate(patched, [seed], forced, keep=False)
        # The patched netlist has the renamed registers' new names.
        check_value = simulate(new, [seed], forced, check_alias)
        patched_points = endpoints(patched)
        new_points = endpoints(new, check_alias)
        wrong = [key for key, net in new_points.items()
                 if patched_value.get(patched_points.get(key)) != check_value.get(net)]
        if wrong:
            for new_net, net in sorted(created.items()):
                if patched_value.get(net) != check_value.get(new_net) and not net.startswith(PREFIX + "_") \
                        and net not in converted:
                    driver = new.driver.get(new_net)
                    print(f"cone_patch: new net {new_net} (driven by {driver}) realized by {net} differs",
                          file=sys.stderr)
            for net, (target, through_buffer) in sorted(converted.items()):
                if patched_value.get(net) == check_value.get(target) or through_buffer:
                    continue
                master, connections = patched.instances[patched.driver[net][0]]
                new_connections = new.instances[new.driver[target][0]][1]
                for pin in cells[master]["inputs"]:
                    if patched_value.get(connections.get(pin)) != check_value.get(new_connections.get(pin)):
                        print(f"cone_patch: {net} rewired for {target}: input {pin} {connections.get(pin)}"
                              f" against {new_connections.get(pin)} differs", file=sys.stderr)
            raise Differs(seed, len(wrong))

    with open(report_path, "w") as stream:
        stream.write(f"changed endpoints {len(changed)}\n")
        for key in changed:
            stream.write(f"  changed {key}\n")
        stream.write(f"new registers {len(new_flops)}\n")
        for key in new_flops:
            stream.write(f"  new {key}\n")
        stream.write(f"copied cells {len(copied_cells)}\n")
        kinds = defaultdict(int)
        for _, master in copied_cells:
            kinds[master] += 1
        for master, count in sorted(kinds.items()):
            stream.write(f"  {master} {count}\n")
        stream.write(f"rewired pins {len(rewired)}\n")
        stream.write(f"registers matched by value or by the names file {len(alias)}\n")
        for new_key, old_key in sorted(alias.items()):
            stream.write(f"  {old_key} is {new_key}\n")
    print(f"cone_patch: {len(changed)} changed endpoints, {len(new_flops)} new registers, "
          f"{len(copied_cells)} copied cells, {len(rewired)} rewired pins")


def apply(old, commands, cells):
    """The old netlist with the patch applied, for the check."""
    import copy
    patched = copy.copy(old)
    patched.instances = {name: (master, dict(connections)) for name, (master, connections) in old.instances.items()}
    for command in commands:
        words = command.split()
        if words[0] == "rename":
            patched.instances[words[2]] = patched.instances.pop(words[1])
        elif words[0] == "create_cell" or words[0] == "create_flop":
            patched.instances[words[1]] = (words[2], {})
        elif words[0] == "connect":
            patched.instances[words[1]][1][words[2]] = words[3]
    patched.index()
    return patched


if __name__ == "__main__":
    main()
