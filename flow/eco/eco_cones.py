#!/usr/bin/env python3
import argparse
import hashlib
import math
import os
import re
import subprocess
import sys
import tempfile
import time
from collections import defaultdict

import numpy as np

WORDS = 64                      # 4096 patterns
RARE = 0.02                     # a net this close to a constant is not matched by its signature
PREFIX = "eco_"


# LIBERTY
# Only what the planner needs: pin directions, output functions, the
# flip-flops' next state and clock, and the clock gates' enable pins.
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.next_state = None
        self.clocked_on = None
        self.internal = {}
        self.latch = False
        self.gate_enable = []
        self.gate_clock = None
        self.gate_out = None
        self.area = 0.0

    @property
    def kind(self):
        if self.gate_out:
            return "gate"
        if self.next_state is not None:
            return "flop"
        if self.latch:
            return "latch"
        if self.outputs:
            return "logic"
        return "physical"


TOKEN = re.compile(r'/\*.*?\*/|(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;]*?)\s*;|(\w+)\s*\(([^)]*)\)\s*;', re.S)


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        stack = []
        cell = None
        pin = None
        for match in TOKEN.finditer(text):
            whole = match.group(0)
            if whole.startswith("/*"):
                continue
            if match.group(1):
                group, argument = match.group(1), match.group(2).strip().strip('"')
                stack.append(group)
                if group == "cell":
                    cell = cells.setdefault(argument, Cell(argument))
                elif group == "pin" and cell is not None and len(stack) == 3:
                    pin = {"name": argument}
                elif group in ("ff", "latch") and cell is not None:
                    cell.internal = dict(zip(["state", "inverse"], [name.strip() for name in argument.split(",")]))
                    if group == "latch":
                        cell.latch = True
            elif whole == "}":
                group = stack.pop() if stack else None
                if group == "pin" and pin is not None and len(stack) == 2:
                    direction = pin.get("direction")
                    if direction == "input":
                        cell.inputs.append(pin["name"])
                        if pin.get("clock_gate_enable_pin") == "true" or pin.get("clock_gate_test_pin") == "true":
                            cell.gate_enable.append(pin["name"])
                        if pin.get("clock_gate_clock_pin") == "true":
                            cell.gate_clock = pin["name"]
                    elif direction == "output":
                        if pin.get("clock_gate_out_pin") == "true":
                            cell.gate_out = pin["name"]
                        elif "function" in pin:
                            cell.outputs[pin["name"]] = parse_function(pin["function"])
                    pin = None
                elif group == "cell":
                    cell = None
            elif match.group(3):
                key, value = match.group(3), match.group(4).strip().strip('"')
                if pin is not None and len(stack) == 3:
                    pin[key] = value
                elif cell is not None and len(stack) == 2 and key == "area":
                    cell.area = float(value)
                elif cell is not None and len(stack) == 3 and stack[-1] == "ff":
                    if key == "next_state":
                        cell.next_state = parse_function(value)
                    elif key == "clocked_on":
                        cell.clocked_on = value
    return cells


# Liberty functions: ! and ' invert, then ^, then * & or a space, then + |.
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "(":
            node = alternatives()
            take()
        elif token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def product():
        node = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def alternatives():
        node = product()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, product())
        return node

    return alternatives()


def evaluate(node, values, ones):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return ones if node[1] else ~ones
    if kind == "not":
        return ~evaluate(node[1], values, ones)
    left = evaluate(node[1], values, ones)
    right = evaluate(node[2], values, ones)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def variables(node, found=None):
    found = set() if found is None else found
    if node[0] == "var":
        found.add(node[1])
    for child in node[1:]:
        if isinstance(child, tuple):
            variables(child, found)
    return found


# NETLISTS
class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.port_place = {}
        self.masters = {}
        self.types = {}
        self.place = {}
        self.size = {}
        self.status = {}
        self.pins = defaultdict(dict)
        self.directions = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.net_type = {}
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                name, direction, net, x, y = fields[1:6]
                self.ports[name] = (direction, net)
                self.port_place[name] = (int(x), int(y))
                if net:
                    if direction == "INPUT":
                        self.driver[net] = ("port", name)
                    else:
                        self.loads[net].append(("port", name))
            elif fields[0] == "inst":
                name, master, kind, status, x, y, width, height = fields[1:9]
                self.masters[name] = master
                self.types[name] = kind
                self.status[name] = status
                self.place[name] = (int(x) + int(width) // 2, int(y) + int(height) // 2)
                self.size[name] = (int(width), int(height))
            elif fields[0] == "pin":
                inst, pin, direction, net = fields[1:5]
                self.directions[(inst, pin)] = direction
                if not net:
                    continue
                self.pins[inst][pin] = net
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
            elif fields[0] == "net":
                self.net_type[fields[1]] = fields[2]

    def location(self, end):
        if end[0] == "port":
            return self.port_place[end[1]]
        return self.place[end[0]]


# SIMULATION
# Every register output, memory output and input port is a cut point with
# random values drawn from its name, so both designs see the same values at
# points of the same name. Some words are biased towards 0 or 1.
ONES = np.full(WORDS, np.uint64(2**64 - 1), dtype=np.uint64)
ZEROS = np.zeros(WORDS, dtype=np.uint64)

# Each counterexample of the prover takes a word of its own: the pattern in
# its first bit, and near copies with a few inputs flipped in the others, so
# that registers that change under the same rare condition show at once.
PATTERNS = []


def source_values(key):
    seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "little")
    generator = np.random.default_rng(seed)
    words = generator.integers(0, 2**64, size=(3, WORDS), dtype=np.uint64)
    values = words[0].copy()
    quarter = WORDS // 4
    values[quarter:2 * quarter] &= words[1][quarter:2 * quarter]
    values[2 * quarter:3 * quarter] |= words[1][2 * quarter:3 * quarter]
    values[3 * quarter:] &= words[1][3 * quarter:] & words[2][3 * quarter:]
    for word, pattern in enumerate(PATTERNS[:WORDS]):
        if key in pattern:
            flips = generator.integers(0, 2**64, size=5, dtype=np.uint64)
            near = flips[0] & flips[1] & flips[2] & flips[3] & flips[4] & ~np.uint64(1)
            values[word] = (ONES[0] if pattern[key] else np.uint64(0)) ^ near
    return values




class Simulation:
    def __init__(self, netlist, cells, constants):
        self.netlist = netlist
        self.cells = cells
        self.constants = constants
        self.values = {}
        self.cut = {}                       # net -> (key, inverted)
        netlist_ports = netlist.ports
        for name, (direction, net) in netlist_ports.items():
            if direction == "INPUT" and net:
                if name in constants:
                    self.values[net] = ONES.copy() if constants[name] else ZEROS.copy()
                    self.cut[net] = (("port", name), False)
                else:
                    self.set_cut(net, ("port", name), False)
        for inst, master in netlist.masters.items():
            cell = cells.get(master)
            pins = netlist.pins.get(inst, {})
            if cell is None or cell.kind == "physical":
                for pin, net in pins.items():
                    if netlist.directions[(inst, pin)] == "OUTPUT":
                        self.set_cut(net, ("macro", inst, pin), False)
                continue
            if cell.kind in ("flop", "latch"):
                for pin, function in cell.outputs.items():
                    if pin in pins:
                        inverted = function == ("var", cell.internal.get("inverse"))
                        self.set_cut(pins[pin], ("register", inst), inverted)
            elif cell.kind == "gate" and cell.gate_out in pins:
                self.set_cut(pins[cell.gate_out], ("clock", inst), False)
        for inst in netlist.masters:
            cell = cells.get(netlist.masters[inst])
            if cell is not None and cell.kind == "logic":
                self.evaluate_inst(inst)

    def set_cut(self, net, key, inverted):
        values = source_values(key)
        self.values[net] = ~values if inverted else values
        self.cut[net] = (key, inverted)

    def net_value(self, net):
        if net in self.values:
            return self.values[net]
        driver = self.netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            self.values[net] = ZEROS.copy()
            return self.values[net]
        self.evaluate_inst(driver[0])
        return self.values.setdefault(net, ZEROS.copy())

    def evaluate_inst(self, start):
        # Iterative, since adder chains run deeper than Python's recursion.
        stack = [start]
        expanding = set()
        while stack:
            inst = stack[-1]
            cell = self.cells[self.netlist.masters[inst]]
            pins = self.netlist.pins.get(inst, {})
            outputs = [pins[pin] for pin in cell.outputs if pin in pins]
            if all(net in self.values for net in outputs):
                stack.pop()
                continue
            pending = []
            for pin in cell.inputs:
                net = pins.get(pin)
                if net is None or net in self.values:
                    continue
                driver = self.netlist.driver.get(net)
                if driver is None or driver[0] == "port":
                    self.values[net] = ZEROS.copy()
                    continue
                driver_cell = self.cells.get(self.netlist.masters[driver[0]])
                if driver_cell is None or driver_cell.kind != "logic":
                    self.values[net] = ZEROS.copy()
                    continue
                if driver[0] in expanding:
                    sys.exit(f"combinational loop through {driver[0]}")
                pending.append(driver[0])
            if pending:
                expanding.add(inst)
                stack.extend(pending)
                continue
            inputs = {pin: self.values[pins[pin]] if pin in pins else ZEROS for pin in cell.inputs}
            for pin, function in cell.outputs.items():
                if pin in pins:
                    self.values[pins[pin]] = evaluate(function, inputs, ONES)
            expanding.discard(inst)
            stack.pop()

    def pin_value(self, inst, pin):
        net = self.netlist.pins[inst].get(pin)
        return ZEROS if net is None else self.net_value(net)

    # A flip-flop's next state with its clock closed: its own output. The
    # enable is the product of the clock gates between it and the port,
    # through the tree's buffers and inverters.
    def register(self, inst):
        cell = self.cells[self.netlist.masters[inst]]
        pins = self.netlist.pins[inst]
        data = evaluate(cell.next_state, {pin: self.pin_value(inst, pin) for pin in cell.inputs}, ONES)
        chain, root = self.clock_chain(pins.get(cell.clocked_on))
        enable = ONES
        for gate in chain:
            gate_cell = self.cells[self.netlist.masters[gate]]
            term = ZEROS
            for pin in gate_cell.gate_enable:
                term = term | self.pin_value(gate, pin)
            enable = enable & term
        return data, enable, chain, root

    def clock_chain(self, net):
        chain = []
        inverted = False
        while net is not None:
            driver = self.netlist.driver.get(net)
            if driver is None:
                return chain, ("none", net, inverted)
            if driver[0] == "port":
                return chain, ("port", driver[1], inverted)
            inst = driver[0]
            cell = self.cells.get(self.netlist.masters[inst])
            if cell is None:
                return chain, ("other", inst, inverted)
            if cell.kind == "gate":
                chain.append(inst)
                net = self.netlist.pins[inst].get(cell.gate_clock)
                continue
            if cell.kind == "logic" and len(cell.inputs) == 1:
                function = cell.outputs[driver[1]]
                if function == ("not", ("var", cell.inputs[0])):
                    inverted = not inverted
                elif function != ("var", cell.inputs[0]):
                    return chain, ("other", inst, inverted)
                net = self.netlist.pins[inst].get(cell.inputs[0])
                continue
            return chain, ("other", inst, inverted)
        return chain, ("none", None, inverted)


def population(values):
    return int(np.unpackbits(values.view(np.uint8)).sum())


def matchable(values):
    ones = population(values)
    total = WORDS * 64
    return RARE * total < ones < (1 - RARE) * total


# PROOF OF REUSED NETS
# Each reused release net is proved equal to the patched net that it stands
# for, as combinational logic between the cut points, by ABC's cec on two
# BLIF files. A refuted pair is planned again without that match.
class Cones:
    def __init__(self, simulation, tag):
        self.simulation = simulation
        self.netlist = simulation.netlist
        self.cells = simulation.cells
        self.tag = tag
        self.lines = []
        self.names = {}
        self.inputs = {}
        self.constants = set()

    def name(self, net):
        if net in self.names:
            return self.names[net]
        simulation = self.simulation
        if net in simulation.cut:
            key, inverted = simulation.cut[net]
            if key[0] == "port" and key[1] in simulation.constants:
                label = self.name_constant(simulation.constants[key[1]])
                self.names[net] = label
                return label
            label = "c" + hashlib.sha1(repr(key).encode()).hexdigest()[:16]
            self.inputs[label] = key
            if inverted:
                inverted_label = f"{self.tag}n{len(self.names)}"
                self.lines.append(f".names {label} {inverted_label}\n0 1")
                label = inverted_label
            self.names[net] = label
            return label
        # Iterative walk over the cone; each cell becomes one .names table.
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.names:
                stack.pop()
                continue
            if current in simulation.cut:
                self.name(current)
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None or driver[0] == "port" or self.cells.get(self.netlist.masters[driver[0]]) is None \
                    or self.cells[self.netlist.masters[driver[0]]].kind != "logic":
                label = f"{self.tag}z{len(self.names)}"
                self.lines.append(f".names {label}")
                self.names[current] = label
                stack.pop()
                continue
            inst, pin = driver
            cell = self.cells[self.netlist.masters[inst]]
            pins = self.netlist.pins[inst]
            missing = [pins[name] for name in cell.inputs if name in pins and pins[name] not in self.names]
            if missing:
                stack.extend(missing)
                continue
            label = f"{self.tag}w{len(self.names)}"
            used, rows = cover(cell, pin)
            operands = []
            for name in used:
                if name in pins:
                    operands.append(self.names[pins[name]])
                else:
                    operands.append(self.name_constant(0))
            self.lines.append(f".names {' '.join(operands)} {label}{rows}")
            self.names[current] = label
            stack.pop()
        return self.names[net]

    def cut_label(self, key):
        label = "c" + hashlib.sha1(repr(key).encode()).hexdigest()[:16]
        self.inputs[label] = key
        return label

    def function(self, node, labels):
        """A .names table for a function of other labels."""
        used = sorted(variables(node))
        label = f"{self.tag}f{len(self.lines)}"
        rows = []
        for row in range(2 ** len(used)):
            assignment = {name: (row >> index) & 1 for index, name in enumerate(used)}
            if truth(node, assignment):
                rows.append("".join(str(assignment[name]) for name in used) + (" 1" if used else "1"))
        self.lines.append(f".names {' '.join(labels[name] for name in used)} {label}" + "".join("\n" + row for row in rows))
        return label

    # The next state of a flip-flop and its clock enable, as two labels.
    def register(self, inst):
        netlist, cells = self.netlist, self.cells
        cell = cells[netlist.masters[inst]]
        pins = netlist.pins[inst]
        labels = {pin: self.name(pins[pin]) if pin in pins else self.name_constant(0) for pin in cell.inputs}
        data = self.function(cell.next_state, labels)
        chain, root = self.simulation.clock_chain(pins.get(cell.clocked_on))
        terms = {}
        for index, gate in enumerate(chain):
            gate_cell = cells[netlist.masters[gate]]
            gate_pins = netlist.pins[gate]
            for pin in gate_cell.gate_enable:
                terms[f"g{index}_{pin}"] = self.name(gate_pins[pin]) if pin in gate_pins else self.name_constant(0)
        node = ("const", 1)
        for index, gate in enumerate(chain):
            gate_cell = cells[netlist.masters[gate]]
            term = ("const", 0)
            for pin in gate_cell.gate_enable:
                term = ("or", term, ("var", f"g{index}_{pin}"))
            node = ("and", node, term)
        enable = self.function(node, terms)
        own = self.cut_label(("register", inst))
        following = self.function(("or", ("and", ("var", "e"), ("var", "d")), ("and", ("not", ("var", "e")), ("var", "q"))),
                                  {"e": enable, "d": data, "q": own})
        return following, enable

    def name_constant(self, value):
        label = f"k{value}"
        if label not in self.constants:
            self.constants.add(label)
            self.lines.append(f".names {label}" + ("\n1" if value else ""))
        return label


COVERS = {}


def cover(cell, pin):
    """The inputs that an output reads and its BLIF rows, once for each cell."""
    key = (cell.name, pin)
    if key not in COVERS:
        used = [name for name in cell.inputs if name in variables(cell.outputs[pin])]
        rows = []
        for row in range(2 ** len(used)):
            assignment = {name: (row >> index) & 1 for index, name in enumerate(used)}
            if truth(cell.outputs[pin], assignment):
                rows.append("".join(str(assignment[name]) for name in used) + (" 1" if used else "1"))
        COVERS[key] = (used, "".join("\n" + row for row in rows))
    return COVERS[key]


def truth(node, assignment):
    kind = node[0]
    if kind == "var":
        return assignment[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - truth(node[1], assignment)
    left, right = truth(node[1], assignment), truth(node[2], assignment)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def write_blif(path, cones, outputs, all_inputs):
    with open(path, "w") as stream:
        stream.write(".model cones\n")
        stream.write(".inputs " + " ".join(sorted(all_inputs)) + "\n")
        stream.write(".outputs " + " ".join(f"o{index}" for index in range(len(outputs))) + "\n")
        stream.write("\n".join(cones.lines) + "\n")
        for index, (label, inverted) in enumerate(outputs):
            stream.write(f".names {label} o{index}\n{'0' if inverted else '1'} 1\n")
        stream.write(".end\n")


def failing_outputs(abc, spec, impl, limit, pattern=None):
    """None when the two BLIF files are equivalent, else the failing outputs
    (and the counterexample's input values in pattern)."""
    result = subprocess.run([abc, "-c", f"cec -T {limit} -C 1000000 {spec} {impl}"], capture_output=True, text=True)
    output = result.stdout + result.stderr
    if "Networks are equivalent" in output:
        return None
    match = re.search(r"Verification failed for at least \d+ outputs?:(.*)", output)
    failed = re.findall(r"\bo\d+\b", match.group(1)) if match else []
    if not failed:
        sys.exit("the equivalence prover gave no verdict:\n" + output[-2000:])
    if pattern is not None:
        found = re.search(r"Input pattern:(.*)", output, re.S)
        if found:
            pattern.update((name, int(value)) for name, value in re.findall(r"(\w+)=([01])", found.group(1)))
    return failed


# CHANGED REGISTERS
# Every common register's next state and clock enable, in both designs, go to
# ABC's cec as outputs; those that fail are taken out until the rest is
# proved equal. Random simulation alone misses changes behind rare
# conditions, such as a saturation.
def compare_registers(names, release, patched, cells, constants, abc, work, limit):
    """The changed registers, each with whether its clock enable stayed, and
    simulations that hold the prover's counterexamples."""
    release_simulation = Simulation(release, cells, constants)
    patched_simulation = Simulation(patched, cells, constants)
    patched_cones = Cones(patched_simulation, "p")
    release_cones = Cones(release_simulation, "r")
    outputs = {}
    for name in names:
        outputs[name] = (patched_cones.register(name), release_cones.register(name))
    inputs = set(patched_cones.inputs) | set(release_cones.inputs)
    keys = dict(patched_cones.inputs)
    keys.update(release_cones.inputs)
    data_changed = set()
    enable_changed = set()
    spec = os.path.join(work, "patched_registers.blif")
    impl = os.path.join(work, "release_registers.blif")
    while True:
        for name in names:
            pdata, penable, pchain, proot = patched_simulation.register(name)
            rdata, renable, rchain, rroot = release_simulation.register(name)
            own = source_values(("register", name))
            if not np.array_equal((penable & pdata) | (~penable & own), (renable & rdata) | (~renable & own)):
                data_changed.add(name)
            if not np.array_equal(penable, renable):
                enable_changed.add(name)
        checked = []
        for name in names:
            if name not in data_changed:
                checked.append((name, 0))
            if name not in enable_changed:
                checked.append((name, 1))
        write_blif(spec, patched_cones, [(outputs[name][0][kind], False) for name, kind in checked], inputs)
        write_blif(impl, release_cones, [(outputs[name][1][kind], False) for name, kind in checked], inputs)
        start = time.time()
        pattern = {}
        failed = failing_outputs(abc, spec, impl, limit, pattern)
        print(f"register comparison: {len(data_changed)} changed by simulation, {len(checked)} outputs to prove, "
              f"{len(failed or [])} failing, {time.time() - start:.0f} s", file=sys.stderr)
        if failed is None:
            break
        for output in failed:
            name, kind = checked[int(output[1:])]
            (enable_changed if kind else data_changed).add(name)
        if pattern and len(PATTERNS) < WORDS:
            PATTERNS.append({keys[label]: value for label, value in pattern.items() if label in keys})
            release_simulation = Simulation(release, cells, constants)
            patched_simulation = Simulation(patched, cells, constants)
    changed = [(name, name not in enable_changed) for name in names if name in data_changed | enable_changed]
    return changed, release_simulation, patched_simulation


def prove(pairs, patched_simulation, release_simulation, abc, work):
    """Returns the pairs that the proof refutes."""
    if not pairs:
        return []

    def run(subset):
        patched_cones = Cones(patched_simulation, "p")
        release_cones = Cones(release_simulation, "r")
        patched_outputs = [(patched_cones.name(pnet), False) for pnet, rnet, inverted in subset]
        release_outputs = [(release_cones.name(rnet), inverted) for pnet, rnet, inverted in subset]
        inputs = set(patched_cones.inputs) | set(release_cones.inputs)
        spec = os.path.join(work, "patched.blif")
        impl = os.path.join(work, "release.blif")
        write_blif(spec, patched_cones, patched_outputs, inputs)
        write_blif(impl, release_cones, release_outputs, inputs)
        return failing_outputs(abc, spec, impl, 300) is None

    refuted = []
    pending = [list(pairs)]
    while pending:
        subset = pending.pop()
        if run(subset):
            continue
        if len(subset) == 1:
            refuted.append(subset[0])
            continue
        half = len(subset) // 2
        pending.append(subset[:half])
        pending.append(subset[half:])
    return refuted


# PLAN
class Plan:
    def __init__(self, release, patched, cells, release_simulation, patched_simulation, refused, scan_twins):
        self.release = release
        self.patched = patched
        self.cells = cells
        self.rsim = release_simulation
        self.psim = patched_simulation
        self.refused = refused
        self.scan_twins = scan_twins
        self.memo = {}
        self.new_cells = []             # (name, master, {pin: net}, anchor)
        self.new_nets = []
        self.moves = []                 # (inst, pin, net)
        self.matches = []               # (patched net, release net, inverted)
        self.new_registers = []
        self.stitches = []
        self.counter = 0
        self.index = defaultdict(list)
        for net, values in release_simulation.values.items():
            if release.net_type.get(net, "SIGNAL") not in ("CLOCK", "POWER", "GROUND"):
                self.index[values.tobytes()].append(net)

    def new_net(self):
        name = f"{PREFIX}net_{len(self.new_nets)}"
        self.new_nets.append(name)
        return name

    def add_cell(self, master, connections, anchor, name=None):
        if name is None:
            name = f"{PREFIX}{self.counter}"
            self.counter += 1
        self.new_cells.append((name, master, connections, anchor))
        return name

    def candidates(self, values, pnet, inverted):
        key = (~values if inverted else values).tobytes()
        found = [net for net in self.index.get(key, []) if (pnet, net, inverted) not in self.refused]
        return found

    def nearest(self, nets, anchor):
        def score(net):
            driver = self.release.driver.get(net)
            if driver is None:
                return (2, 0)
            x, y = self.release.location(driver)
            port_driven = 1 if driver[0] == "port" else 0
            return (port_driven, math.hypot(x - anchor[0], y - anchor[1]))
        return min(nets, key=score)

    def implement(self, pnet, anchor):
        if pnet in self.memo:
            return self.memo[pnet]
        result = self.build(pnet, anchor)
        self.memo[pnet] = result
        return result

    def build(self, pnet, anchor):
        patched, psim = self.patched, self.psim
        values = psim.net_value(pnet)
        driver = patched.driver.get(pnet)

        # cut points of the same name
        if pnet in psim.cut:
            key, inverted = psim.cut[pnet]
            if key[0] == "port":
                net = self.release.ports.get(key[1], (None, None))[1]
                if not net:
                    sys.exit(f"port {key[1]} has no net in the release layout")
                if matchable(values):
                    return self.reuse(pnet, self.candidates(values, pnet, False) or [net], anchor, False)
                return net
            if key[0] == "register" and key[1] not in self.release.masters:
                register = self.new_register(key[1], anchor)
                return self.release_pin_net(register, driver[1])
            found = self.candidates(values, pnet, False)
            if found:
                return self.reuse(pnet, found, anchor, False)
            complement = self.candidates(values, pnet, True)
            if complement:
                source = self.reuse(pnet, complement, anchor, True)
                output = self.new_net()
                self.add_cell("sg13g2_inv_1", {"A": source, "Y": output}, anchor)
                return output
            # An output that the release leaves unconnected gets a net of its own.
            owner = key[1]
            pin = key[2] if key[0] == "macro" else None
            if key[0] == "register":
                release_cell = self.cells[self.release.masters[owner]]
                wanted = ("var", release_cell.internal["inverse" if inverted else "state"])
                pins = [name for name, function in release_cell.outputs.items() if function == wanted]
                pin = pins[0] if pins else None
            if owner in self.release.masters and pin is not None and pin not in self.release.pins.get(owner, {}):
                output = self.new_net()
                self.moves.append((owner, pin, output))
                return output
            sys.exit(f"cut point {key} of the patched synthesis has no net in the release layout")

        if driver is None or driver[0] == "port":
            sys.exit(f"patched net {pnet} has no driver")
        inst, pin = driver
        cell = self.cells[patched.masters[inst]]
        if cell.kind != "logic":
            sys.exit(f"patched net {pnet} is driven by {patched.masters[inst]}, which the plan cannot copy")
        function = cell.outputs[pin]
        if function[0] == "const":
            return self.tie(function[1], anchor)

        if matchable(values):
            found = self.candidates(values, pnet, False)
            if found:
                return self.reuse(pnet, found, anchor, False)
            inputs_ready = all(self.ready(net) for name, net in patched.pins[inst].items() if name in cell.inputs)
            complement = self.candidates(values, pnet, True)
            if complement and not inputs_ready:
                source = self.reuse(pnet, complement, anchor, True)
                output = self.new_net()
                self.add_cell("sg13g2_inv_1", {"A": source, "Y": output}, anchor)
                return output

        connections = {}
        for name in cell.inputs:
            net = patched.pins[inst].get(name)
            if net is not None:
                connections[name] = self.implement(net, anchor)
        output = self.new_net()
        connections[pin] = output
        self.add_cell(patched.masters[inst], connections, anchor)
        return output

    def ready(self, pnet):
        if pnet in self.memo:
            return not self.memo[pnet].startswith(PREFIX)
        if pnet in self.psim.cut:
            return True
        values = self.psim.net_value(pnet)
        return matchable(values) and bool(self.candidates(values, pnet, False))

    def reuse(self, pnet, nets, anchor, inverted):
        net = self.nearest(nets, anchor)
        self.matches.append((pnet, net, inverted))
        return net

    def tie(self, value, anchor):
        output = self.new_net()
        if value:
            self.add_cell("sg13g2_tiehi", {"L_HI": output}, anchor)
        else:
            self.add_cell("sg13g2_tielo", {"L_LO": output}, anchor)
        return output

    def release_pin_net(self, inst, pin):
        for name, master, connections, anchor in self.new_cells:
            if name == inst:
                return connections[pin]
        return self.release.pins[inst][pin]

    # A register of the patched synthesis that the release lacks becomes the
    # scan twin of its flip-flop, on the clock net of the nearest release
    # register with the same enable, and joins the chain after the nearest
    # scan flop.
    def new_register(self, name, anchor):
        for existing in self.new_registers:
            if existing == name:
                return name
        self.new_registers.append(name)
        patched = self.patched
        master = patched.masters[name]
        cell = self.cells[master]
        data, enable, chain, root = self.psim.register(name)
        twin = self.scan_twins.get(master, master)
        connections = {}
        for pin, function in cell.outputs.items():
            if pin in patched.pins[name]:
                connections[pin] = self.new_net()
        self.add_cell(twin, connections, anchor, name=name)
        self.memo.update({patched.pins[name][pin]: net for pin, net in connections.items()})

        clock = None
        best = None
        for other, other_master in self.release.masters.items():
            other_cell = self.cells.get(other_master)
            if other_cell is None or other_cell.kind != "flop":
                continue
            other_data, other_enable, other_chain, other_root = self.rsim.register(other)
            if other_root[:2] != root[:2] or not np.array_equal(other_enable, enable):
                continue
            x, y = self.release.place[other]
            distance = math.hypot(x - anchor[0], y - anchor[1])
            if best is None or distance < best:
                best = distance
                clock = self.release.pins[other][other_cell.clocked_on]
        if clock is None:
            sys.exit(f"new register {name}: no release register has its clock enable")
        connections[cell.clocked_on] = clock

        for pin in cell.inputs:
            net = patched.pins[name].get(pin)
            if pin == cell.clocked_on or net is None:
                continue
            connections[pin] = self.implement(net, anchor)

        if twin != master:
            twin_cell = self.cells[twin]
            extra = [pin for pin in twin_cell.inputs if pin not in cell.inputs]
            scan_enable = self.release.ports["scan_en"][1]
            for pin in extra:
                if pin in ("SCE",):
                    connections[pin] = scan_enable
            self.stitches.append(name)
        return name


def scan_stitch(plan, release, placed):
    """For each new scan register: the chain's next pin moves to its output."""
    plan.stitches_done = []
    for name in plan.stitches:
        x, y = placed[name]
        ranked = []
        for inst, master in release.masters.items():
            if master.startswith("sg13g2_sdf") and "Q" in release.pins.get(inst, {}):
                ix, iy = release.place[inst]
                ranked.append((math.hypot(ix - x, iy - y), inst))
        for distance, previous in sorted(ranked):
            previous_q = release.pins[previous]["Q"]
            loads = release.loads[previous_q]
            if any(load[0] == "port" for load in loads):
                continue
            following = [load for load in loads if load[1] == "SCD" or load[0].startswith("scan_out_buffer")]
            if len(following) != 1:
                continue
            connections = next(entry[2] for entry in plan.new_cells if entry[0] == name)
            connections["SCD"] = previous_q
            plan.moves.append((following[0][0], following[0][1], connections["Q"]))
            plan.stitches_done.append((name, previous, following[0][0]))
            break
        else:
            sys.exit(f"new register {name}: no scan flop to follow")


def gate_enable(simulation, gate):
    cell = simulation.cells[simulation.netlist.masters[gate]]
    term = ZEROS
    for pin in cell.gate_enable:
        term = term | simulation.pin_value(gate, pin)
    return term


def chain_enable(simulation, chain):
    enable = ONES
    for gate in chain:
        enable = enable & gate_enable(simulation, gate)
    return enable


# A changed enable moves to the register's release clock gate, which must
# serve only registers whose patched gate has that same enable, behind the
# same gates further up.
def plan_gate_move(name, pchain, rchain, changed, release, patched, rsim, psim, cells):
    if not pchain or not rchain:
        sys.exit(f"register {name}: enable changed between a gated and an ungated clock")
    rgate, pgate = rchain[0], pchain[0]
    if not np.array_equal(chain_enable(rsim, rchain[1:]), chain_enable(psim, pchain[1:])):
        sys.exit(f"register {name}: the clock gates above {rgate} changed too")
    wanted = gate_enable(psim, pgate)
    by_name = {entry[0]: entry for entry in changed}
    served = [other for other in release.masters
              if cells.get(release.masters[other]) is not None and cells[release.masters[other]].kind == "flop"
              and rsim.clock_chain(release.pins[other].get(cells[release.masters[other]].clocked_on))[0][:1] == [rgate]]
    for other in served:
        entry = by_name.get(other)
        if entry is None or entry[1] or not entry[2] or not np.array_equal(gate_enable(psim, entry[2][0]), wanted):
            sys.exit(f"register {name}: its clock gate {rgate} also serves {other}, whose enable does not change alike")
    return rgate


# PLACEMENT HINTS
# Each new cell starts at the mean place of the cells on its nets, the
# release cells held where they are, in a few rounds.
def placement_hints(plan, release):
    place = {}
    for name, master, connections, anchor in plan.new_cells:
        place[name] = anchor
    by_net = defaultdict(list)
    for name, master, connections, anchor in plan.new_cells:
        for pin, net in connections.items():
            by_net[net].append(name)
    for inst, pin, net in plan.moves:
        by_net[net].append(inst)
    for _ in range(30):
        updated = {}
        for name, master, connections, anchor in plan.new_cells:
            points = []
            for pin, net in connections.items():
                members = by_net[net]
                if not net.startswith(PREFIX):
                    driver = release.driver.get(net)
                    if driver is not None and len(release.loads[net]) < 16:
                        points.append(release.location(driver))
                for member in members:
                    if member != name:
                        points.append(place.get(member, release.place.get(member)))
            points = [point for point in points if point is not None]
            if points:
                updated[name] = (sum(point[0] for point in points) / len(points),
                                 sum(point[1] for point in points) / len(points))
        place.update(updated)
    return {name: (int(x), int(y)) for name, (x, y) in place.items()}


def main():
    parser = argparse.ArgumentParser(description="Plan of a functional ECO: changed registers' cones from the patched synthesis.")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--release", required=True, help="connectivity dump of the release layout")
    parser.add_argument("--patched", required=True, help="connectivity dump of the patched synthesis")
    parser.add_argument("--registers", help="expected changed registers, one a line; the plan fails on another set")
    parser.add_argument("--constant", action="append", default=[], help="PORT=0|1, held in both designs")
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--limit", type=int, default=600, help="seconds for each run of the prover")
    parser.add_argument("--fill", nargs="*", default=[], help="filler masters that may be taken out around new cells")
    parser.add_argument("--fill-window", type=float, default=12.0, help="half width in um of the room taken around a new cell")
    parser.add_argument("--out", required=True, help="plan for the layout script")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    constants = {}
    for item in args.constant:
        name, value = item.split("=")
        constants[name] = int(value)
    release = Netlist(args.release)
    patched = Netlist(args.patched)
    report = open(args.report, "w")

    # CHANGED REGISTERS
    # A register has changed when its next state differs in some pattern:
    # enable and data, with the register's own value where the clock is closed.
    def flops(netlist):
        return sorted(inst for inst, master in netlist.masters.items()
                      if master in cells and cells[master].kind == "flop")

    release_flops = set(flops(release))
    patched_flops = flops(patched)
    common = [name for name in patched_flops if name in release_flops]
    with tempfile.TemporaryDirectory() as work:
        proved, rsim, psim = compare_registers(common, release, patched, cells, constants, args.abc, work, args.limit)
    for name in common:
        proot = psim.register(name)[3]
        rroot = rsim.register(name)[3]
        if proot[:2] != rroot[:2] or proot[2] != rroot[2]:
            sys.exit(f"register {name}: clock {proot} in the patched synthesis, {rroot} in the release")
    changed = []
    for name, enable_same in proved:
        changed.append((name, enable_same, psim.register(name)[2], rsim.register(name)[2]))
    new_registers = [name for name in patched_flops if name not in release_flops]
    dropped = sorted(release_flops - set(patched_flops))

    report.write(f"release registers {len(release_flops)}, patched registers {len(patched_flops)}\n")
    report.write(f"changed registers {len(changed)}\n")
    for name, enable_same, pchain, rchain in changed:
        report.write(f"  changed {name} {'data' if enable_same else 'enable'}\n")
    for name in new_registers:
        report.write(f"  new {name}\n")
    for name in dropped:
        report.write(f"  not in the patched synthesis {name}\n")

    if args.registers:
        expected = set(line.split("#")[0].strip() for line in open(args.registers)) - {""}
        found = set(name for name, *rest in changed) | set(new_registers)
        if expected != found:
            for name in sorted(expected - found):
                report.write(f"  listed but unchanged {name}\n")
            for name in sorted(found - expected):
                report.write(f"  changed but not listed {name}\n")
            report.close()
            sys.exit(f"the changed registers differ from {args.registers}: see {args.report}")

    scan_twins = {"sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
                  "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}

    refused = set()
    with tempfile.TemporaryDirectory() as work:
        for attempt in range(8):
            plan = Plan(release, patched, cells, rsim, psim, refused, scan_twins)
            gate_moves = {}
            for name, enable_same, pchain, rchain in changed:
                anchor = release.place[name]
                cell = cells[release.masters[name]]
                pcell = cells[patched.masters[name]]
                if not enable_same:
                    rgate = plan_gate_move(name, pchain, rchain, changed, release, patched, rsim, psim, cells)
                    if rgate not in gate_moves:
                        pgate = pchain[0]
                        gate_cell = cells[patched.masters[pgate]]
                        enable_pin = [pin for pin in gate_cell.gate_enable if pin != "SCE"][0]
                        net = plan.implement(patched.pins[pgate][enable_pin], release.place[rgate])
                        gate_moves[rgate] = net
                        plan.moves.append((rgate, enable_pin, net))
                data_pin = "D"
                pnet = patched.pins[name].get(data_pin)
                if pnet is None:
                    sys.exit(f"register {name} has no data pin in the patched synthesis")
                net = plan.implement(pnet, anchor)
                if net != release.pins[name].get(data_pin):
                    plan.moves.append((name, data_pin, net))
            for name in new_registers:
                if name not in plan.new_registers:
                    anchor = None
                    for load in patched.loads.get(patched.pins[name].get("Q", ""), []):
                        if load[0] != "port" and load[0] in release.place:
                            anchor = release.place[load[0]]
                            break
                    if anchor is None:
                        anchor = (0, 0)
                    plan.new_register(name, anchor)

            refuted = prove(plan.matches, psim, rsim, args.abc, work)
            report.write(f"attempt {attempt + 1}: {len(plan.matches)} reused nets, {len(refuted)} refuted\n")
            if not refuted:
                break
            refused.update(refuted)
        else:
            sys.exit("reused nets still refuted after 8 attempts")

    # PLACES AND ROOM
    place = placement_hints(plan, release)
    scan_stitch(plan, release, place)
    dbu_per_um = 1000
    window = int(args.fill_window * dbu_per_um)
    fill = set(args.fill)
    rows = defaultdict(list)
    for inst, master in release.masters.items():
        if master in fill:
            rows[release.place[inst][1] // 3780].append(inst)
    unfill = set()
    for name, (x, y) in place.items():
        row = y // 3780
        for near in (row - 1, row, row + 1):
            for inst in rows.get(near, []):
                if abs(release.place[inst][0] - x) <= window:
                    unfill.add(inst)

    with open(args.out, "w") as stream:
        for master in sorted(name for name, cell in cells.items() if cell.kind == "logic"):
            stream.write(f"sweepable\t{master}\n")
        for net in plan.new_nets:
            stream.write(f"net\t{net}\n")
        for name, master, connections, anchor in plan.new_cells:
            x, y = place[name]
            stream.write(f"cell\t{name}\t{master}\t{x}\t{y}\n")
            for pin, net in sorted(connections.items()):
                stream.write(f"connect\t{name}\t{pin}\t{net}\n")
        for inst, pin, net in plan.moves:
            stream.write(f"move\t{inst}\t{pin}\t{net}\n")
        for inst in sorted(unfill):
            stream.write(f"unfill\t{inst}\n")

    masters = defaultdict(int)
    for name, master, connections, anchor in plan.new_cells:
        masters[master] += 1
    report.write(f"new cells {len(plan.new_cells)}, new nets {len(plan.new_nets)}, pin moves {len(plan.moves)}, "
                 f"reused release nets {len(plan.matches)} (proved), fill cells taken out {len(unfill)}\n")
    for master in sorted(masters):
        report.write(f"  {master} {masters[master]}\n")
    for name, previous, following in plan.stitches_done:
        report.write(f"  scan: {name} after {previous}, before {following}\n")
    report.close()
    print(open(args.report).read())


if __name__ == "__main__":
    main()
