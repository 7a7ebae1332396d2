#!/usr/bin/env python3

import argparse
import json
import math
import os
import re
import sys
from collections import defaultdict


class BreakdownError(Exception):
    pass


TOLERANCE_MW = 0.01
KINDS = ('internal', 'switching', 'leakage', 'total')


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise BreakdownError(f'{where}: not a number: {text!r}') from None
    if not math.isfinite(value):
        raise BreakdownError(f'{where}: not finite: {text!r}')
    return value


def need_file(path, what):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise BreakdownError(f'missing or empty {what}: {path}')


def tokenize(pattern, text, path):
    tokens = []
    end = 0
    for match in pattern.finditer(text):
        if match.start() != end:
            break
        tokens.append(match.group())
        end = match.end()
    if end != len(text):
        line = text.count('\n', 0, end) + 1
        raise BreakdownError(f'{path}:{line}: cannot read {text[end:end + 40]!r}')
    return tokens


# SIGN-OFF FIGURES

def read_report(path):
    need_file(path, 'sign-off report')
    with open(path) as stream:
        try:
            report = json.load(stream)
        except json.JSONDecodeError as error:
            raise BreakdownError(f'{path}: {error}') from None
    figures = report.get('figures', {})
    wanted = ['power_mw', 'internal_power_mw', 'switching_power_mw', 'leakage_power_mw',
              'clock_power_mw', 'sequential_power_mw', 'combinational_power_mw', 'macro_power_mw']
    missing = [name for name in wanted if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise BreakdownError(f'{path}: no figure {", ".join(missing)}')
    return report


# POWER TABLE

def read_table(path):
    need_file(path, 'power table')
    header = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
    rows = {}
    with open(path) as stream:
        first = stream.readline().rstrip('\n').split('\t')
        if first != header:
            raise BreakdownError(f'{path}:1: header is {first}, expected {header}')
        for number_of_line, line in enumerate(stream, start=2):
            where = f'{path}:{number_of_line}'
            if not line.endswith('\n'):
                raise BreakdownError(f'{where}: last line has no newline, so the table is cut short')
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 6:
                raise BreakdownError(f'{where}: {len(fields)} fields, expected 6: {line.strip()!r}')
            name, cell = fields[0], fields[1]
            if not name or not cell:
                raise BreakdownError(f'{where}: empty instance or cell name')
            if name in rows:
                raise BreakdownError(f'{where}: instance {name} listed twice')
            values = [number(text, where) * 1e3 for text in fields[2:]]
            if abs(values[0] + values[1] + values[2] - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                raise BreakdownError(f'{where}: total is not internal + switching + leakage')
            rows[name] = (cell, dict(zip(KINDS, values)))
    if not rows:
        raise BreakdownError(f'{path}: no instances')
    return rows


def check_totals(rows, report):
    figures = report['figures']
    sums = dict.fromkeys(KINDS, 0.0)
    for _, power in rows.values():
        for kind in KINDS:
            sums[kind] += power[kind]
    names = {'total': 'power_mw', 'internal': 'internal_power_mw', 'switching': 'switching_power_mw',
             'leakage': 'leakage_power_mw'}
    for kind, figure in names.items():
        if abs(sums[kind] - figures[figure]) > TOLERANCE_MW:
            raise BreakdownError(f'the table sums to {sums[kind]:.4f} mW of {kind} power, '
                                 f'and the report gives {figure} = {figures[figure]:.4f} mW')
    return sums


# LIBERTY

LIBERTY_TOKEN = re.compile(r'\n|[ \t\r\f\v]+|/\*.*?\*/|\\[ \t\r]*\n|"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+', re.S)


def read_liberty(path, cells):
    need_file(path, 'Liberty file')
    with open(path) as stream:
        text = stream.read()
    # Newlines stay as tokens, because some kits end simple attributes without a semicolon.
    tokens = [token for token in tokenize(LIBERTY_TOKEN, text, path)
              if token == '\n' or not (token.isspace() or token.startswith('/*') or token.startswith('\\'))]
    stack = []
    cell = None
    pin = None
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == '\n':
            position += 1
            continue
        if token == '}':
            if not stack:
                raise BreakdownError(f'{path}: unbalanced braces')
            closed = stack.pop()
            if closed[0] in ('pin', 'bus') and len(stack) == 2:
                pin = None
            elif closed[0] == 'cell':
                cell = None
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < count else ''
        if following == ':':
            value = []
            position += 2
            while position < count and tokens[position] not in (';', '}', '\n'):
                value.append(tokens[position])
                position += 1
            if position < count and tokens[position] in (';', '\n'):
                position += 1
            value = ' '.join(value).strip('"')
            if cell is not None and len(stack) == 2:
                if name == 'clock_gating_integrated_cell':
                    cell['gate'] = True
                elif name == 'is_filler_cell' and value == 'true':
                    cell['physical'] = True
            elif pin is not None and len(stack) == 3:
                if name == 'direction':
                    pin['direction'] = value
                elif name == 'clock' and value == 'true':
                    pin['clock'] = True
                elif name == 'clock_gate_clock_pin' and value == 'true':
                    pin['clock'] = True
            continue
        if following == '(':
            depth = 0
            arguments = []
            position += 1
            while position < count:
                token = tokens[position]
                position += 1
                if token == '(':
                    depth += 1
                    if depth == 1:
                        continue
                elif token == ')':
                    depth -= 1
                    if depth == 0:
                        break
                elif token == '\n':
                    continue
                arguments.append(token)
            argument = ''.join(arguments).strip('"')
            while position < count and tokens[position] == '\n':
                position += 1
            if position < count and tokens[position] == '{':
                position += 1
                stack.append((name, argument))
                if name == 'cell' and len(stack) == 2:
                    cell = {'pins': {}, 'register': False, 'memory': False, 'gate': False, 'physical': False}
                    cells[argument] = cell
                elif cell is not None and len(stack) == 3:
                    if name in ('pin', 'bus'):
                        pin = {'direction': None, 'clock': False}
                        cell['pins'][argument] = pin
                    elif name in ('ff', 'latch', 'ff_bank', 'latch_bank'):
                        cell['register'] = True
                    elif name == 'memory':
                        cell['memory'] = True
            elif position < count and tokens[position] == ';':
                position += 1
            continue
        position += 1
    if stack:
        raise BreakdownError(f'{path}: file ends inside a group')


def liberty_files(args):
    if args.liberty:
        return args.liberty
    script = os.path.join(args.signoff, 'power', 'power.tcl')
    need_file(script, 'power script (or give --liberty)')
    with open(script) as stream:
        match = re.search(r'set ::so::libs \[list ([^\]]*)\]', stream.read())
    if not match:
        raise BreakdownError(f'{script}: no list of Liberty files; give --liberty')
    return re.findall(r'"([^"]+)"', match.group(1))


# NETLIST

NETLIST_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\\S+|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[A-Za-z_][\w$]*|\d+|[()\[\]{}.,;:=#]", re.S)


class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.vectors = {}


def plain(token):
    return token[1:] if token.startswith('\\') else token


def read_netlist(path, top):
    need_file(path, 'netlist')
    with open(path) as stream:
        text = stream.read()
    tokens = [token for token in tokenize(NETLIST_TOKEN, text, path)
              if not token.isspace() and not token.startswith('//') and not token.startswith('/*')]
    netlist = None
    ended = False
    aliases = {}
    position = 0
    count = len(tokens)

    def expect(token):
        nonlocal position
        if position >= count or tokens[position] != token:
            seen = tokens[position] if position < count else 'the end of the file'
            raise BreakdownError(f'{path}: expected {token!r}, found {seen!r}')
        position += 1

    def bits(name):
        if name in netlist.vectors:
            high, low = netlist.vectors[name]
            step = -1 if high >= low else 1
            return [f'{name}[{index}]' for index in range(high, low + step, step)]
        return [name]

    def expression():
        nonlocal position
        token = tokens[position]
        if token == '{':
            position += 1
            result = []
            while tokens[position] != '}':
                result.extend(expression())
                if tokens[position] == ',':
                    position += 1
            position += 1
            return result
        if "'" in token:
            position += 1
            width = int(token.split("'")[0] or 1)
            return [None] * width
        if token == ')':
            return []
        name = plain(token)
        position += 1
        if position < count and tokens[position] == '[':
            high = int(tokens[position + 1])
            if tokens[position + 2] == ':':
                low = int(tokens[position + 3])
                position += 5
                step = -1 if high >= low else 1
                return [f'{name}[{index}]' for index in range(high, low + step, step)]
            position += 3
            return [f'{name}[{high}]']
        return bits(name)

    try:
        while position < count:
            token = tokens[position]
            if token == 'module':
                name = plain(tokens[position + 1])
                position += 2
                if name != top:
                    depth = 1
                    while position < count and depth:
                        depth += {'module': 1, 'endmodule': -1}.get(tokens[position], 0)
                        position += 1
                    continue
                if netlist is not None:
                    raise BreakdownError(f'{path}: module {top} defined twice')
                netlist = Netlist()
                while tokens[position] != ';':
                    position += 1
                position += 1
                continue
            if netlist is None:
                raise BreakdownError(f'{path}: text outside module {top}: {token!r}')
            if token == 'endmodule':
                position += 1
                ended = True
                continue
            if token in ('input', 'output', 'inout', 'wire'):
                position += 1
                vector = None
                if tokens[position] == '[':
                    vector = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while True:
                    name = plain(tokens[position])
                    position += 1
                    if vector:
                        netlist.vectors[name] = vector
                    if token != 'wire':
                        netlist.ports[name] = token
                    if tokens[position] == ',':
                        position += 1
                        continue
                    expect(';')
                    break
                continue
            if token == 'assign':
                position += 1
                left = expression()
                expect('=')
                right = expression()
                expect(';')
                if len(left) != len(right):
                    raise BreakdownError(f'{path}: assign of {len(right)} bits to {len(left)}')
                for target, source in zip(left, right):
                    aliases[target] = source
                continue
            cell = plain(token)
            name = plain(tokens[position + 1])
            position += 2
            if tokens[position] == '#':
                raise BreakdownError(f'{path}: parameterized instance {name} in a gate-level netlist')
            expect('(')
            pins = {}
            while tokens[position] != ')':
                expect('.')
                pin = plain(tokens[position])
                position += 1
                expect('(')
                pins[pin] = expression()
                expect(')')
                if tokens[position] == ',':
                    position += 1
            expect(')')
            expect(';')
            if name in netlist.instances:
                raise BreakdownError(f'{path}: instance {name} defined twice')
            netlist.instances[name] = (cell, pins)
    except IndexError:
        raise BreakdownError(f'{path}: the file ends inside a statement') from None
    except ValueError as error:
        raise BreakdownError(f'{path}: {error}') from None
    if netlist is None:
        raise BreakdownError(f'{path}: no module {top}')
    if not ended:
        raise BreakdownError(f'{path}: module {top} has no endmodule')

    # Assigned nets are followed to their source, so that every net has one name.
    def resolve(net):
        seen = 0
        while net in aliases:
            net = aliases[net]
            seen += 1
            if seen > 1000:
                raise BreakdownError(f'{path}: assign loop at {net}')
        return net

    if aliases:
        for cell, pins in netlist.instances.values():
            for pin, nets in pins.items():
                pins[pin] = [resolve(net) if net else net for net in nets]
        netlist.aliases = {name: resolve(name) for name in aliases}
    else:
        netlist.aliases = {}
    return netlist


# CONNECTIVITY

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.kind = {}

        for name, direction in netlist.ports.items():
            for net in ([f'{name}[{index}]' for index in self._range(name)] if name in netlist.vectors else [name]):
                if direction == 'input':
                    self.driver[net] = ('port', name)
                else:
                    self.loads[net].append(('port', name))

        for name, (cell_name, pins) in netlist.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                raise BreakdownError(f'instance {name}: cell {cell_name} is in no Liberty file')
            if cell['register']:
                self.kind[name] = 'register'
            elif cell['memory']:
                self.kind[name] = 'memory'
            elif cell['gate']:
                self.kind[name] = 'gate'
            else:
                self.kind[name] = 'logic'
            for pin, nets in pins.items():
                info = cell['pins'].get(pin)
                if info is None or info['direction'] is None:
                    raise BreakdownError(f'instance {name}: cell {cell_name} has no pin {pin} with a direction')
                for net in nets:
                    if net is None:
                        continue
                    if info['direction'] == 'output':
                        if net in self.driver:
                            raise BreakdownError(f'net {net} has two drivers: {self.driver[net]} and {name}/{pin}')
                        self.driver[net] = (name, pin)
                    elif info['direction'] == 'input':
                        self.loads[net].append((name, pin))
                    else:
                        raise BreakdownError(f'instance {name}: pin {pin} is {info["direction"]}')

    def _range(self, name):
        high, low = self.netlist.vectors[name]
        step = -1 if high >= low else 1
        return range(high, low + step, step)

    def pin_info(self, name, pin):
        return self.cells[self.netlist.instances[name][0]]['pins'][pin]

    def inputs(self, name):
        cell_name, pins = self.netlist.instances[name]
        for pin, nets in pins.items():
            info = self.cells[cell_name]['pins'][pin]
            if info['direction'] == 'input':
                for net in nets:
                    if net is not None:
                        yield pin, net

    def outputs(self, name):
        cell_name, pins = self.netlist.instances[name]
        for pin, nets in pins.items():
            info = self.cells[cell_name]['pins'][pin]
            if info['direction'] == 'output':
                for net in nets:
                    if net is not None:
                        yield pin, net


def cross_check(design, rows):
    missing = []
    physical = []
    for name, (cell_name, _) in rows.items():
        if name in design.netlist.instances:
            if design.netlist.instances[name][0] != cell_name:
                raise BreakdownError(f'instance {name} is {cell_name} in the table and '
                                     f'{design.netlist.instances[name][0]} in the netlist')
            continue
        cell = design.cells.get(cell_name)
        signal_pins = cell and any(pin['direction'] in ('input', 'output') for pin in cell['pins'].values())
        if cell is not None and (cell['physical'] or not signal_pins):
            physical.append(name)
        else:
            missing.append(name)
    if missing:
        shown = ', '.join(missing[:5])
        raise BreakdownError(f'instances of the table missing from the netlist: {len(missing)} (first: {shown})')
    absent = [name for name in design.netlist.instances if name not in rows]
    if absent:
        raise BreakdownError(f'instances of the netlist without a row in the table: {len(absent)} (first: {", ".join(absent[:5])})')
    return physical


# UNITS

ENGINE = re.compile(r'^(g_engine\[\d+\])\.u_engine\.(.*)$')
GATE_WRAPPER = re.compile(r'^(g_engine\[\d+\])\.u_gate\.')

ENGINE_UNITS = [
    ('u_dca', 'carrier NCO, direct (u_dca)'),
    ('u_tca', 'carrier NCO, translated (u_tca)'),
    ('u_dco', 'code NCO, direct (u_dco)'),
    ('u_tco', 'code NCO, translated (u_tco)'),
    ('u_dgen', 'C/A generator, direct (u_dgen)'),
    ('u_tgen', 'C/A generator, translated (u_tgen)'),
    ('u_epl', 'early/prompt/late correlators (u_epl)'),
    ('u_tnoise', 'translated-noise correlator (u_tnoise)'),
    ('u_lag.sum', 'lag sums (u_lag)'),
    ('u_lag.bank', 'drain bank (u_lag)'),
    ('u_lag.sample_copy', 'sample copies (u_lag)'),
    ('u_sums.macro', 'coherent store macro (u_sums)'),
    ('u_sums', 'coherent store registers (u_sums)'),
    ('ring', 'context ring'),
    ('pipeline', 'pipeline and drain control'),
]
PARTITION_UNITS = [
    ('u_track', 'tracking unit (u_track)'),
    ('u_track.store.macro', 'noncoherent store macro (u_track)'),
    ('u_track.store', 'noncoherent store registers (u_track)'),
    ('u_track.u_mul', 'multiplier (u_track.u_mul)'),
    ('top', 'partition top registers'),
]


def unit_of(name, kind):
    """Unit key (scope, unit) of a register, memory or wrapper clock gate."""
    if GATE_WRAPPER.match(name):
        return ('partition', 'top')
    match = ENGINE.match(name)
    if match:
        scope, rest = match.groups()
        head = rest.split('.')[0]
        head = re.sub(r'\[.*$|\$.*$', '', head)
        if head == 'u_lag':
            field = re.sub(r'\[.*$|\$.*$', '', rest.split('.')[1]) if '.' in rest else ''
            if field.startswith('sum'):
                return (scope, 'u_lag.sum')
            if field.startswith('sample_copy') or field.startswith('copy'):
                return (scope, 'u_lag.sample_copy')
            return (scope, 'u_lag.bank')
        if head.startswith('u_') or head.startswith('g_'):
            if kind == 'memory':
                return (scope, head + '.macro')
            return (scope, head)
        if head == 'ring':
            return (scope, 'ring')
        return (scope, 'pipeline')
    if name.startswith('u_track.'):
        rest = name[len('u_track.'):]
        if rest.startswith('g_store') or rest.startswith('u_store'):
            return ('partition', 'u_track.store.macro' if kind == 'memory' else 'u_track.store')
        if rest.startswith('u_mul.'):
            return ('partition', 'u_track.u_mul')
        return ('partition', 'u_track')
    return ('partition', 'top')


def unit_label(key):
    for unit, label in ENGINE_UNITS + PARTITION_UNITS:
        if unit == key[1]:
            return label
    return key[1]


def unit_order(key):
    names = [unit for unit, _ in ENGINE_UNITS + PARTITION_UNITS]
    scope_rank = 1 if key[0] == 'partition' else 0
    return (scope_rank, key[0], names.index(key[1]) if key[1] in names else len(names), key[1])


# CLOCK TREE

def trace_clock(design, clock_port):
    if clock_port not in design.netlist.ports:
        raise BreakdownError(f'the netlist has no port {clock_port}')
    tree = {}
    parent = {}
    sinks = []
    strays = []
    queue = [(clock_port, None)]
    seen = set()
    while queue:
        net, above = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in design.loads.get(net, []):
            if name == 'port':
                strays.append(f'output port {pin}')
                continue
            kind = design.kind[name]
            clock_pin = design.pin_info(name, pin)['clock']
            if kind in ('register', 'memory'):
                if not clock_pin:
                    strays.append(f'{name}/{pin}')
                    continue
                sinks.append((name, pin, above))
                continue
            if kind == 'gate' and not clock_pin:
                strays.append(f'{name}/{pin}')
                continue
            if name in tree:
                raise BreakdownError(f'clock tree cell {name} is reached twice')
            tree[name] = kind
            parent[name] = above
            for _, out in design.outputs(name):
                queue.append((out, name))
    if strays:
        raise BreakdownError(f'pins on the clock tree that are not clock pins: {len(strays)} (first: {", ".join(strays[:5])})')
    if not sinks:
        raise BreakdownError(f'no register or memory clock pin is reached from port {clock_port}')
    return tree, parent, sinks


ROLES = {
    'engine gate': 'engine clock gates',
    'enable gate': 'enable clock gates (synthesis)',
    'leaf': 'buffers that drive register or memory clock pins',
    'gate driver': 'buffers that drive clock gates',
    'upper': 'buffers that drive buffers only',
    'no load': 'cells without outputs (port diode)',
}


def tree_roles(design, tree):
    roles = {}
    for name, kind in tree.items():
        if kind == 'gate':
            roles[name] = 'engine gate' if GATE_WRAPPER.match(name) else 'enable gate'
            continue
        loads = [load[0] for _, net in design.outputs(name) for load in design.loads.get(net, []) if load[0] != 'port']
        kinds = {design.kind[load] for load in loads}
        if not loads:
            roles[name] = 'no load'
        elif kinds & {'register', 'memory'}:
            roles[name] = 'leaf'
        elif 'gate' in kinds:
            roles[name] = 'gate driver'
        else:
            roles[name] = 'upper'
    return roles


# ATTRIBUTION OF LOGIC

def attribute_logic(design, tree, owner):
    """Each logic cell goes to the units whose sinks reach it in the fewest cells, shared evenly."""
    def logic_driver(net):
        source = design.driver.get(net)
        if not source or source[0] == 'port':
            return None
        if design.kind[source[0]] != 'logic' or source[0] in tree:
            return None
        return source[0]

    frontier = defaultdict(set)
    for name, kind in design.kind.items():
        if kind == 'logic':
            continue
        for pin, net in design.inputs(name):
            if design.pin_info(name, pin)['clock']:
                continue
            source = logic_driver(net)
            if source:
                frontier[source] |= owner[name]
    for net, loads in design.loads.items():
        if any(name == 'port' for name, _ in loads):
            source = logic_driver(net)
            if source:
                frontier[source].add(('partition', 'top'))

    share = {}
    while frontier:
        share.update(frontier)
        following = defaultdict(set)
        for name, units in frontier.items():
            for _, net in design.inputs(name):
                source = logic_driver(net)
                if source and source not in share:
                    following[source] |= units
        frontier = following
    return share


# ACTIVITY

class Activity:
    def __init__(self, path, clock):
        need_file(path, 'activity file')
        self.values = {}
        pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
        with open(path) as stream:
            for number_of_line, line in enumerate(stream, start=1):
                if not line.startswith('set "::so::activity('):
                    continue
                match = pattern.match(line.rstrip('\n'))
                if not match:
                    raise BreakdownError(f'{path}:{number_of_line}: cannot read {line.strip()!r}')
                where = f'{path}:{number_of_line}'
                name = re.sub(r'\\(.)', r'\1', match.group(1))
                self.values[name] = (number(match.group(2), where), number(match.group(3), where))
        if clock not in self.values or self.values[clock][0] <= 0:
            raise BreakdownError(f'{path}: no toggle rate for the clock port {clock}')
        self.cycles = self.values[clock][0] / 2
        self.missing = []

    def pin(self, name, pin):
        value = self.values.get(f'{name}.{pin}')
        if value is None:
            self.missing.append(f'{name}.{pin}')
            return (0.0, 0.0)
        return value

    def edges(self, name, pin):
        return self.pin(name, pin)[0] / 2 / self.cycles

    def toggles(self, design, name):
        rates = [self.pin(name, pin)[0] for pin, _ in design.outputs(name)]
        return max(rates) / self.cycles if rates else 0.0

    def registers(self, design, pattern):
        expression = re.compile(pattern)
        found = [name for name, kind in design.kind.items() if kind == 'register' and expression.search(name)]
        if not found:
            raise BreakdownError(f'no register matches {pattern}')
        return [self.pin(name, 'Q') for name in found]

    def high(self, design, pattern):
        values = self.registers(design, pattern)
        return sum(duty for _, duty in values) / len(values)

    def rises(self, design, pattern):
        values = self.registers(design, pattern)
        return sum(density for density, _ in values) / 2 / self.cycles / len(values)

    def any_high(self, design, pattern):
        return sum(duty for _, duty in self.registers(design, pattern))

    def any_rises(self, design, pattern):
        return sum(density for density, _ in self.registers(design, pattern)) / 2 / self.cycles


class Signals:
    def __init__(self, activity, design):
        self.activity = activity
        self.design = design

    def high(self, pattern):
        return self.activity.high(self.design, pattern)

    def rises(self, pattern):
        return self.activity.rises(self.design, pattern)

    def any_high(self, pattern):
        return self.activity.any_high(self.design, pattern)

    def any_rises(self, pattern):
        return self.activity.any_rises(self.design, pattern)


# TABLES

def table(title, header, body, note=None):
    rows = [[str(field) for field in line] for line in [header] + body]
    for line in rows:
        if not line[0]:
            raise BreakdownError(f'table {title}: a row without a first column')
    widths = [max(len(line[index]) for line in rows) for index in range(len(header))]
    rule = '   ' + '  '.join('=' * width for width in widths)

    def text(line):
        return ('   ' + '  '.join(field.ljust(width) for field, width in zip(line, widths))).rstrip()

    lines = [f'.. table:: {title}', '', rule, text(rows[0]), rule] + [text(line) for line in rows[1:]] + [rule, '']
    if note:
        lines += [note, '']
    return '\n'.join(lines)


def mw(value):
    return f'{round(value, 3) + 0.0:.3f}'


def add(target, power, weight=1.0):
    for kind in KINDS:
        target[kind] += weight * power[kind]


def zero():
    return dict.fromkeys(KINDS, 0.0)


# ESTIMATES

ENGINE_SIGNAL = r'^g_engine\[\d+\]\.u_engine\.{}\$'
LAGS = 32

CANDIDATES = [
    ('drain bank loaded once a pass and read through a multiplexer',
     ('u_lag.bank',), None, ('free', 'engine'),
     lambda signal: signal.rises(ENGINE_SIGNAL.format('rotate'))),
    ('drain bank clocked at its load and the 32 shifts after it',
     ('u_lag.bank',), None, ('free', 'engine'),
     lambda signal: (LAGS + 1) * signal.rises(ENGINE_SIGNAL.format('rotate'))),
    ('lag sums clocked only with a sample',
     ('u_lag.sum',), None, ('free', 'engine'),
     lambda signal: signal.high(ENGINE_SIGNAL.format('s2_valid'))),
    ('sample copies clocked only with a sample and the cycle after',
     ('u_lag.sample_copy',), None, ('free', 'engine'),
     lambda signal: signal.high(ENGINE_SIGNAL.format('s2_valid')) + signal.rises(ENGINE_SIGNAL.format('s2_valid'))),
    ('correlator working positions clocked only with a sample or a rotation',
     ('u_epl', 'u_tnoise'), None, ('free', 'engine'),
     lambda signal: signal.high(ENGINE_SIGNAL.format('s2_valid')) + signal.rises(ENGINE_SIGNAL.format('rotate'))),
    ('NCO working positions clocked only with a step or a rotation',
     ('u_dca', 'u_tca', 'u_dco', 'u_tco'), None, ('free', 'engine'),
     lambda signal: signal.high(ENGINE_SIGNAL.format('s2_valid')) + signal.rises(ENGINE_SIGNAL.format('rotate'))),
    ('multiplier clocked only while lane A has a job',
     ('u_track.u_mul',), None, ('enable',),
     lambda signal: signal.any_high(r'^u_track\.a_job\[') + 3 * signal.any_rises(r'^u_track\.a_job\[')),
    ('configuration input registers loaded only with cfg_valid',
     ('top',), r'^cfgq_(addr|data)\[', ('free', 'engine'),
     lambda signal: signal.rises(r'^cfgq_valid\$')),
]


def fit_register_energy(samples):
    """Least squares of power on clock edges and output toggles a cycle, without a constant."""
    if len(samples) < 10:
        raise BreakdownError('too few registers to fit their energy')
    sxx = sum(c * c for c, _, _ in samples)
    sxy = sum(c * t for c, t, _ in samples)
    syy = sum(t * t for _, t, _ in samples)
    sxp = sum(c * p for c, _, p in samples)
    syp = sum(t * p for _, t, p in samples)
    determinant = sxx * syy - sxy * sxy
    if determinant <= 0:
        raise BreakdownError('the register energy fit is singular')
    per_edge = (sxp * syy - syp * sxy) / determinant
    per_toggle = (syp * sxx - sxp * sxy) / determinant
    return per_edge, per_toggle


# BREAKDOWN

def render(design, rows, report, sums, physical, activity, args, table_path):
    figures = report['figures']
    power = {name: value for name, (_, value) in rows.items()}
    cell_of = {name: design.netlist.instances[name][0] for name in design.netlist.instances}
    tree, parent, sinks = trace_clock(design, args.clock)
    roles = tree_roles(design, tree)
    out = []

    # SINKS BELOW EACH TREE CELL
    below = defaultdict(lambda: defaultdict(int))
    for name, pin, above in sinks:
        key = unit_of(name, design.kind[name])
        node = above
        while node is not None:
            below[node][key] += 1
            node = parent[node]

    # TREE SHARE AND GATING OF EACH SINK
    column_of = {'leaf': 'leaf', 'gate driver': 'upper', 'upper': 'upper', 'enable gate': 'gates',
                 'engine gate': 'engine', 'no load': 'upper'}
    tree_share = {}
    gating = {}
    for name, pin, above in sinks:
        share = dict.fromkeys(('leaf', 'upper', 'gates', 'engine'), 0.0)
        group = 'free'
        node = above
        while node is not None:
            share[column_of[roles[node]]] += power[node]['total'] / sum(below[node].values())
            if roles[node] == 'enable gate':
                group = 'enable'
            elif roles[node] == 'engine gate' and group == 'free':
                group = 'engine'
            node = parent[node]
        tree_share[(name, pin)] = share
        gating[(name, pin)] = group
    clock_pin = {}
    for name, pin, _ in sinks:
        if design.kind[name] == 'register':
            if name in clock_pin:
                raise BreakdownError(f'register {name} has two clock pins on the tree')
            clock_pin[name] = pin

    # OWNERS
    owner = {}
    for name, kind in design.kind.items():
        if kind in ('register', 'memory'):
            owner[name] = {unit_of(name, kind)}
    for name, role in roles.items():
        if role == 'engine gate' or (role == 'enable gate' and not below[name]):
            owner[name] = {('partition', 'top')}
        elif role == 'enable gate':
            counts = below[name]
            owner[name] = {max(sorted(counts), key=lambda key: counts[key])}
    share = attribute_logic(design, tree, owner)

    # GROUPS
    groups = {'clock network': [], 'registers': [], 'combinational logic': [], 'memories': [], 'physical cells': physical}
    for name, kind in design.kind.items():
        if name in tree:
            groups['clock network'].append(name)
        elif kind == 'register':
            groups['registers'].append(name)
            if name not in clock_pin:
                raise BreakdownError(f'register {name} has no clock from port {args.clock}')
        elif kind == 'memory':
            groups['memories'].append(name)
        elif kind == 'gate':
            raise BreakdownError(f'clock gate {name} is not on the clock tree of {args.clock}')
        else:
            groups['combinational logic'].append(name)
    reported = {'clock network': 'clock_power_mw', 'registers': 'sequential_power_mw',
                'combinational logic': 'combinational_power_mw', 'memories': 'macro_power_mw'}
    body = []
    for group, names in groups.items():
        if group == 'physical cells' and not names:
            continue
        value = zero()
        for name in names:
            add(value, power[name])
        figure = figures.get(reported.get(group, ''), None)
        body.append([group, f'{len(names):,}', mw(value['internal']), mw(value['switching']), f'{value["leakage"]:.4f}',
                     mw(value['total']), f'{100 * value["total"] / sums["total"]:.1f}',
                     mw(figure) if figure is not None else ''])
    body.append(['partition', f'{len(rows):,}', mw(sums['internal']), mw(sums['switching']), f'{sums["leakage"]:.4f}',
                 mw(sums['total']), '100.0', mw(figures['power_mw'])])
    out.append(table('Power by group (mW)',
                     ['Group', 'Cells', 'Internal', 'Switching', 'Leakage', 'Total', 'Share (%)', 'Sign-off figure'], body))

    # CLOCK NETWORK BY ROLE
    body = []
    for role, label in ROLES.items():
        names = [name for name in tree if roles[name] == role]
        if not names:
            continue
        value = zero()
        for name in names:
            add(value, power[name])
        edges = [activity.edges(name, pin) for name in names for pin, _ in design.outputs(name)]
        body.append([label, f'{len(names):,}', mw(value['internal']), mw(value['switching']), mw(value['total']),
                     f'{sum(edges) / len(edges):.3f}' if edges else ''])
    out.append(table('Clock network by role (mW)',
                     ['Cells', 'Count', 'Internal', 'Switching', 'Total', 'Clock edges a cycle at the output'], body,
                     'A buffer counts as driving clock pins when any load of its output is a register or memory clock pin. '
                     'Switching power is that of the net that the cell drives.'))

    # ENABLE GATES
    gates = [name for name in tree if roles[name] == 'enable gate']
    gate_power = sum(power[name]['total'] for name in gates) / len(gates) if gates else 0.0
    enables = {tuple(nets) for name in gates for pin, nets in design.netlist.instances[name][1].items()
               if not design.pin_info(name, pin)['clock'] and design.pin_info(name, pin)['direction'] == 'input'
               and pin.upper().startswith('GATE')}
    gated = sum(1 for key, group in gating.items() if group == 'enable')
    open_gates = [name for name in gates
                  if max(activity.edges(name, pin) for pin, _ in design.outputs(name)) > 0.5]
    open_sinks = sum(sum(below[name].values()) for name in open_gates)
    body = [
        ['enable gates', f'{len(gates):,}', f'{sum(power[name]["total"] for name in gates):.3f} mW in all, '
                                            f'{1e3 * gate_power:.3f} uW each on average'],
        ['distinct enable nets', f'{len(enables):,}', ''],
        ['registers behind them', f'{gated:,}', f'{gated / len(gates) if gates else 0:.1f} a gate'],
        ['gates open in more than half the cycles', f'{len(open_gates):,}',
         f'{open_sinks:,} registers behind them, gates {sum(power[name]["total"] for name in open_gates):.3f} mW'],
    ]
    out.append(table('Enable clock gates', ['Figure', 'Value', 'Note'], body))

    # UNITS
    unit_power = defaultdict(zero)
    registers = defaultdict(lambda: [0, 0.0])
    logic = defaultdict(lambda: [0.0, 0.0])
    macros = defaultdict(float)
    for name in groups['registers'] + groups['memories']:
        key = unit_of(name, design.kind[name])
        add(unit_power[key], power[name])
        if design.kind[name] == 'register':
            registers[key][0] += 1
            registers[key][1] += power[name]['total']
        else:
            macros[key] += power[name]['total']
    loose = []
    for name in groups['combinational logic']:
        units = share.get(name)
        if not units:
            loose.append(name)
            continue
        for key in units:
            add(unit_power[key], power[name], 1.0 / len(units))
            logic[key][0] += 1.0 / len(units)
            logic[key][1] += power[name]['total'] / len(units)
    engines = sorted({key[0] for key in unit_power if key[0] != 'partition'})

    def merged(key):
        if key[0] == 'partition':
            return (1, unit_order(key)[2], unit_label(key))
        return (0, unit_order(key)[2], f'{unit_label(key)}, {len(engines)} engines')

    # ENGINES SIDE BY SIDE
    names = sorted({key[1] for key in unit_power if key[0] != 'partition'}, key=lambda unit: unit_order(('', unit)))
    body = []
    totals = [0.0] * len(engines)
    for unit in names:
        keys = [(scope, unit) for scope in engines]
        values = [unit_power[key]['total'] for key in keys]
        totals = [a + b for a, b in zip(totals, values)]
        body.append([unit_label(keys[0]), f'{registers[keys[0]][0]:,}',
                     f'{sum(logic[key][0] for key in keys) / len(keys):,.0f}'] + [mw(value) for value in values])
    body.append(['engine, without its clock tree', f'{sum(registers[(engines[0], unit)][0] for unit in names):,}',
                 f'{sum(logic[(scope, unit)][0] for scope in engines for unit in names) / len(engines):,.0f}'] +
                [mw(value) for value in totals])
    out.append(table('Engines by unit (mW)', ['Unit', 'Registers an engine', 'Logic cells an engine (mean)'] + engines, body,
                     'A logic cell that several units reach at the same depth is shared evenly, so counts can be fractions.'))

    # PARTITION BY UNIT
    together = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for key in unit_power:
        entry = together[merged(key)]
        for index, value in enumerate((registers[key][0], logic[key][0], registers[key][1], logic[key][1], macros[key],
                                       unit_power[key]['total'])):
            entry[index] += value

    def row(label, entry):
        return [label, f'{entry[0]:,}' if entry[0] != '' else '', f'{entry[1]:,.0f}', mw(entry[2]), mw(entry[3]),
                mw(entry[4]), mw(entry[5]), f'{100 * entry[5] / sums["total"]:.1f}']

    body = [row(label[2], together[label]) for label in sorted(together)]
    checked = sum(entry[5] for entry in together.values())
    for label, names, column in (('clock gates and tree', list(tree), 3),
                                 ('cells that reach no sink', loose, 3),
                                 ('physical cells (fill)', physical, 3)):
        if not names:
            continue
        value = sum(power[name]['total'] for name in names)
        checked += value
        body.append(row(label, ['', len(names), 0.0, value, 0.0, value]))
    total_registers = sum(power[name]['total'] for name in groups['registers'])
    total_macros = sum(power[name]['total'] for name in groups['memories'])
    body.append(row('partition', [len(groups['registers']), len(rows) - len(groups['registers']) - len(groups['memories']),
                                  total_registers, sums['total'] - total_registers - total_macros, total_macros,
                                  sums['total']]))
    if abs(checked - sums['total']) > TOLERANCE_MW:
        raise BreakdownError(f'the units add up to {checked:.4f} mW, not the table\'s {sums["total"]:.4f} mW')
    out.append(table('Partition by unit (mW)',
                     ['Unit', 'Registers', 'Other cells', 'Registers (mW)', 'Other cells (mW)', 'Macros (mW)', 'Total (mW)',
                      'Share (%)'], body,
                     'A macro unit holds the logic whose first sink is a macro input pin. '
                     'The clock tree is given to the units below it in a later table.'))

    # CLOCK TREE BY UNIT
    by_unit = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for (name, pin), value in tree_share.items():
        entry = by_unit[merged(unit_of(name, design.kind[name]))]
        entry[0] += 1
        for index, column in enumerate(('leaf', 'gates', 'upper', 'engine'), start=1):
            entry[index] += value[column]
    body = []
    total = [0, 0.0, 0.0, 0.0, 0.0]
    for label in sorted(by_unit):
        entry = by_unit[label]
        total = [a + b for a, b in zip(total, entry)]
        body.append([label[2], f'{entry[0]:,}'] + [mw(value) for value in entry[1:]] + [mw(sum(entry[1:]))])
    body.append(['partition', f'{total[0]:,}'] + [mw(value) for value in total[1:]] + [mw(sum(total[1:]))])
    out.append(table('Clock tree by the units it clocks (mW)',
                     ['Unit', 'Clock pins', 'Leaf buffers', 'Enable gates', 'Upper tree', 'Engine gates', 'Total'], body,
                     'Each cell of the tree is split evenly over the register and memory clock pins below it. '
                     'Leaf buffers drive clock pins, the upper tree is every other buffer.'))

    # REGISTERS BY CLOCK GATING
    parts = defaultdict(lambda: defaultdict(list))
    for name in groups['registers']:
        parts[merged(unit_of(name, 'register'))][gating[(name, clock_pin[name])]].append(name)
    body = []
    for label in sorted(parts):
        line = [label[2]]
        for group in ('free', 'engine', 'enable'):
            names = parts[label][group]
            line += [f'{len(names):,}', mw(sum(power[name]['total'] for name in names)) if names else '']
        enabled = parts[label]['enable']
        line.append(f'{sum(activity.edges(name, clock_pin[name]) for name in enabled) / len(enabled):.3f}' if enabled else '')
        running = parts[label]['free'] + parts[label]['engine']
        if running:
            toggles = [activity.toggles(design, name) for name in running]
            line += [f'{sum(toggles) / len(toggles):.3f}', f'{100 * sum(1 for value in toggles if value < 0.01) / len(toggles):.0f}',
                     mw(sum(tree_share[(name, clock_pin[name])]['leaf'] for name in running))]
        else:
            line += ['', '', '']
        body.append(line)
    out.append(table('Registers by clock gating (mW)',
                     ['Unit', 'Free-running', 'mW', 'Engine gate only', 'mW', 'Enable-gated', 'mW',
                      'Gated edges', 'Toggles', 'Quiet (%)', 'Leaf buffers'], body,
                     'Gated edges: clock edges a cycle at the enable-gated registers. Toggles, quiet and leaf buffers are '
                     'those of the other registers: output toggles a cycle, the share that toggles in fewer than 1% of '
                     'the cycles, and their share of the leaf buffers in mW. Rates are per core cycle of the workload.'))
    if activity.missing:
        raise BreakdownError(f'register pins without activity: {len(activity.missing)} (first: {", ".join(activity.missing[:5])})')

    # REGISTER ENERGY
    by_cell = defaultdict(list)
    for name in groups['registers']:
        by_cell[cell_of[name]].append(name)
    common = max(sorted(by_cell), key=lambda cell: len(by_cell[cell]))
    samples = [(activity.edges(name, clock_pin[name]), activity.toggles(design, name),
                power[name]['total'] - power[name]['leakage']) for name in by_cell[common]]
    per_edge, per_toggle = fit_register_energy(samples)
    megahertz = activity.cycles / 1e6
    body = [
        ['register cell fitted', common, f'{len(by_cell[common]):,} registers'],
        ['energy a clock edge', f'{1e3 * per_edge / megahertz:.4f} pJ', f'{1e3 * per_edge:.3f} uW at one edge a cycle'],
        ['energy an output toggle', f'{1e3 * per_toggle / megahertz:.4f} pJ', f'{1e3 * per_toggle:.3f} uW at one toggle a cycle'],
    ]
    excess = 0.0
    for group, label in (('enable', 'enable-gated'), ('engine', 'engine gate only'), ('free', 'free-running')):
        chosen = [sample for sample, name in zip(samples, by_cell[common]) if gating[(name, clock_pin[name])] == group]
        if chosen:
            predicted = sum(per_edge * c + per_toggle * t for c, t, _ in chosen)
            measured = sum(p for _, _, p in chosen)
            body.append([f'fit against the table, {label}', f'{predicted:.3f} mW against {measured:.3f} mW',
                         f'{len(chosen):,} registers'])
            if group == 'enable':
                excess = max(0.0, (measured - predicted) / len(chosen))
    body.append(['excess of an enable-gated register over the fit', f'{1e3 * excess:.3f} uW', 'charged to newly gated registers'])
    rotations = activity.rises(design, ENGINE_SIGNAL.format('rotate')) if engines else 0.0
    body.append(['core clock in the workload', f'{megahertz:.3f} MHz', ''])
    if rotations:
        body.append(['cycles between pass ends (rotate)', f'{1 / rotations:.2f}', ''])
    for signal in ('in_valid', 's2_valid', 'drain_write'):
        if engines:
            body.append([f'{signal} high, mean of the engines', f'{100 * activity.high(design, ENGINE_SIGNAL.format(signal)):.2f}%', ''])
    out.append(table('Figures for the estimates', ['Figure', 'Value', 'Note'], body,
                     'The fit takes every register of the commonest register cell: its power less leakage against its '
                     'clock edges and output toggles a cycle.'))

    # CANDIDATES
    body = []
    signals = Signals(activity, design)
    for label, units, pattern, allowed, duty_of in CANDIDATES:
        chosen = [name for name in groups['registers']
                  if unit_of(name, 'register')[1] in units and (not pattern or re.search(pattern, name))
                  and gating[(name, clock_pin[name])] in allowed]
        try:
            duty = min(1.0, duty_of(signals))
        except BreakdownError as error:
            print(f'breakdown: candidate "{label}" left out: {error}', file=sys.stderr)
            body.append([label, f'{len(chosen):,}', 'left out', str(error), '', '', '', '', '', ''])
            continue
        if not chosen:
            body.append([label, '0', '', f'{duty:.3f}', '', '', '', '', '', ''])
            continue
        now = [activity.edges(name, clock_pin[name]) for name in chosen]
        saved = sum(per_edge * max(0.0, edges - duty) for edges in now)
        leaf = sum(tree_share[(name, clock_pin[name])]['leaf'] * max(0.0, 1 - duty / edges)
                   for name, edges in zip(chosen, now) if edges > 0)
        fresh = [name for name in chosen if gating[(name, clock_pin[name])] != 'enable']
        upper = sum(tree_share[(name, clock_pin[name])]['upper'] * (1 - duty) for name in fresh)
        cost = (len(fresh) / (gated / len(gates)) * gate_power if gates else 0.0) + len(fresh) * excess
        body.append([label, f'{len(chosen):,}', f'{sum(now) / len(now):.3f}', f'{duty:.3f}', mw(saved), mw(leaf), mw(upper),
                     mw(cost), mw(saved + leaf - cost), mw(saved + leaf + upper)])
    memory_pins = [(name, pin) for name, pin, _ in sinks if design.kind[name] == 'memory']
    memory_tree = sum(sum(tree_share[key].values()) for key in memory_pins)
    body.append(['memory clocks gated with their enables (tree share of their clock pins only)',
                 f'{len(memory_pins)} clock pins', '', '', '', '', '', '', '', mw(memory_tree)])
    if gates:
        body.append(['one enable gate per distinct enable net (the gates alone)',
                     f'{len(gates) - len(enables):,} gates fewer', '', '', '', '', '', '', '',
                     mw((len(gates) - len(enables)) * gate_power)])
    out.append(table('Candidate savings (mW)',
                     ['Candidate', 'Registers', 'Clock edges a cycle now', 'After', 'Registers', 'Leaf buffers',
                      'Upper tree', 'Costs', 'Low', 'High'], body,
                     'Registers: the fitted energy of the clock edges saved. '
                     'Costs: new enable gates at the present count of registers a gate, and the excess of an '
                     'enable-gated register over the fit. Low: registers and leaf buffers less costs. High: registers '
                     'and their whole tree share, under one gate at the top of their subtree.'))

    summary = [
        f'Table {table_path}: {len(rows):,} instances, {sums["total"]:.3f} mW; '
        f'sign-off report power_mw {figures["power_mw"]:.3f} mW.',
        f'Clock port {args.clock}: {len(tree):,} tree cells, {len(sinks):,} clock pins, '
        f'{megahertz:.3f} MHz in the workload.',
    ]
    return '\n'.join(summary) + '\n\n' + '\n'.join(out)


def main():
    parser = argparse.ArgumentParser(description='Power breakdown of a partition from its sign-off power table.')
    parser.add_argument('signoff', help='sign-off folder of the partition (report.json, power/, layout/, activity/)')
    parser.add_argument('--table', help='power table (default SIGNOFF/power/instances.tsv)')
    parser.add_argument('--netlist', help='final netlist (default SIGNOFF/layout/final.v)')
    parser.add_argument('--report', help='sign-off report (default SIGNOFF/report.json)')
    parser.add_argument('--activity', help='workload activity (default SIGNOFF/activity/activity.tcl)')
    parser.add_argument('--liberty', action='append', help='Liberty file, repeated (default: the power script\'s list)')
    parser.add_argument('--top', default='ddt_corr')
    parser.add_argument('--clock', default='clk')
    args = parser.parse_args()

    table_path = args.table or os.path.join(args.signoff, 'power', 'instances.tsv')
    report = read_report(args.report or os.path.join(args.signoff, 'report.json'))
    rows = read_table(table_path)
    sums = check_totals(rows, report)
    cells = {}
    for path in liberty_files(args):
        read_liberty(path, cells)
    netlist = read_netlist(args.netlist or os.path.join(args.signoff, 'layout', 'final.v'), args.top)
    design = Design(netlist, cells)
    physical = cross_check(design, rows)
    activity = Activity(args.activity or os.path.join(args.signoff, 'activity', 'activity.tcl'), args.clock)
    print(render(design, rows, report, sums, physical, activity, args, table_path))


if __name__ == '__main__':
    try:
        main()
    except BreakdownError as error:
        print(f'breakdown: {error}', file=sys.stderr)
        sys.exit(1)
