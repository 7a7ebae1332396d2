#!/usr/bin/env python3

import argparse
import hashlib
import os
import re
import sys
import textwrap


class PadTableError(Exception):
    pass


PAD_USES = {
    'sg13g2_IOPadIn': 'input',
    'sg13g2_IOPadOut4mA': 'output',
    'sg13g2_IOPadOut16mA': 'output',
    'sg13g2_IOPadOut30mA': 'output',
    'sg13g2_IOPadVdd': 'core supply',
    'sg13g2_IOPadVss': 'core ground',
    'sg13g2_IOPadIOVdd': 'I/O supply',
    'sg13g2_IOPadIOVss': 'I/O ground',
}
SUPPLY_NETS = {'core supply': 'VDD', 'core ground': 'VSS', 'I/O supply': 'IOVDD', 'I/O ground': 'IOVSS'}
PIN_DIRECTIONS = {'input': 'INPUT', 'output': 'OUTPUT'}
BOND_PREFIX = 'IO_BOND_'
EDGES = ('west', 'south', 'north', 'east')
ORIENTATIONS = ('N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW')


# LEF

def macro_size(path, name):
    with open(path) as stream:
        tokens = re.sub(r'#[^\n]*', '', stream.read()).split()
    for index, token in enumerate(tokens[:-1]):
        if token == 'MACRO' and tokens[index + 1] == name:
            end = index + 2
            while end + 1 < len(tokens) and not (tokens[end] == 'END' and tokens[end + 1] == name):
                if tokens[end] == 'SIZE':
                    if tokens[end + 2] != 'BY' or tokens[end + 4] != ';':
                        raise PadTableError(f'{path}: cannot read the SIZE of {name}')
                    return float(tokens[end + 1]), float(tokens[end + 3])
                end += 1
            raise PadTableError(f'{path}: MACRO {name} has no SIZE')
    raise PadTableError(f'{path}: no MACRO {name}')


# DEF

def section(text, name, path):
    found = re.search(rf'^{name}\s+(\d+)\s*;(.*?)^END {name}\s*$', text, re.S | re.M)
    if not found:
        raise PadTableError(f'{path}: no {name} section')
    entries = [entry.strip() for entry in found.group(2).split(';')]
    entries = [entry for entry in entries if entry]
    if len(entries) != int(found.group(1)):
        raise PadTableError(f'{path}: {name} announces {found.group(1)} entries and holds {len(entries)}')
    for entry in entries:
        if not entry.startswith('- '):
            raise PadTableError(f'{path}: cannot read the {name} entry "{entry[:80]}"')
    return entries


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    design = re.search(r'^DESIGN\s+(\S+)\s*;', text, re.M)
    units = re.search(r'^UNITS DISTANCE MICRONS (\d+)\s*;', text, re.M)
    die = re.search(r'^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;', text, re.M)
    if not (design and units and die):
        raise PadTableError(f'{path}: the DESIGN, UNITS or DIEAREA line is missing or has more than two points')
    dbu = int(units.group(1))
    layout = {
        'design': design.group(1),
        'die': tuple(int(value) / dbu for value in die.groups()),
        'components': parse_components(section(text, 'COMPONENTS', path), dbu, path),
        'pins': parse_pins(section(text, 'PINS', path), path),
        'special_nets': parse_special_nets(section(text, 'SPECIALNETS', path), path),
    }
    return layout


COMPONENT_KEYS = ('SOURCE', 'WEIGHT', 'HALO', 'ROUTEHALO', 'REGION', 'PROPERTY', 'EEQMASTER', 'MASKSHIFT')


def parse_components(entries, dbu, path):
    components = {}
    for entry in entries:
        fields = [field.strip() for field in entry.split('+')]
        head = fields[0].split()
        if len(head) != 3:
            raise PadTableError(f'{path}: cannot read the component "{entry[:80]}"')
        name, master = head[1], head[2]
        component = {'master': master, 'status': 'UNPLACED', 'x': None, 'y': None, 'orient': None}
        for field in fields[1:]:
            placement = re.fullmatch(r'(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', field)
            if placement:
                if placement.group(4) not in ORIENTATIONS:
                    raise PadTableError(f'{path}: component {name} has the orientation {placement.group(4)}')
                component['status'] = placement.group(1)
                component['x'] = int(placement.group(2)) / dbu
                component['y'] = int(placement.group(3)) / dbu
                component['orient'] = placement.group(4)
            elif field != 'UNPLACED' and field.split()[0] not in COMPONENT_KEYS:
                raise PadTableError(f'{path}: component {name} has the field "+ {field}"')
        if name in components:
            raise PadTableError(f'{path}: component {name} appears twice')
        components[name] = component
    return components


def parse_pins(entries, path):
    pins = {}
    for entry in entries:
        tokens = entry.split()
        name = tokens[1]
        pin = {'net': None, 'direction': None, 'use': 'SIGNAL'}
        for index, token in enumerate(tokens[:-1]):
            if tokens[index - 1] != '+':
                continue
            if token == 'NET':
                pin['net'] = tokens[index + 1]
            elif token == 'DIRECTION':
                pin['direction'] = tokens[index + 1]
            elif token == 'USE':
                pin['use'] = tokens[index + 1]
        if pin['net'] is None:
            raise PadTableError(f'{path}: pin {name} names no net')
        pins[name] = pin
    return pins


def parse_special_nets(entries, path):
    nets = {}
    for entry in entries:
        parts = re.split(r'\s\+\s', entry, maxsplit=1)
        head, rest = parts[0], parts[1] if len(parts) > 1 else ''
        connection = r'\(\s*(\S+)\s+(\S+)\s*\)'
        connections = re.findall(connection, head)
        left = re.sub(connection, ' ', head).split()
        if len(left) != 2:
            raise PadTableError(f'{path}: cannot read the connections of the special net "{head[:80]}"')
        use = re.search(r'(?:^|\s\+)\s*USE\s+(\S+)', rest)
        if not use:
            raise PadTableError(f'{path}: special net {left[1]} has no USE')
        nets[left[1]] = {'connections': connections, 'use': use.group(1)}
    return nets


# PADS

def unescape(name):
    return name.replace('\\', '')


def pad_ring(layout, bond_master, bond_size, path):
    components = layout['components']
    pads = {name: component for name, component in components.items() if component['master'].startswith('sg13g2_IOPad')}
    bonds = {name: component for name, component in components.items() if name.startswith(BOND_PREFIX)}
    if not pads or not bonds:
        raise PadTableError(f'{path}: {len(pads)} pad cells and {len(bonds)} bond pads {BOND_PREFIX}*')

    # Bond pad of every pad cell
    unused = set(pads)
    for name, bond in bonds.items():
        if bond['master'] != bond_master:
            raise PadTableError(f'{path}: {name} is a {bond["master"]}, not a {bond_master}')
        if bond['x'] is None:
            raise PadTableError(f'{path}: {name} is not placed')
        pad = name[len(BOND_PREFIX):]
        if pad not in pads:
            raise PadTableError(f'{path}: {name} has no pad cell {pad}')
        unused.discard(pad)
    if unused:
        raise PadTableError(f'{path}: {len(unused)} pad cells without a bond pad, such as {sorted(unused)[0]}')

    # Net on every bond pad
    net_of = {}
    for net, special in layout['special_nets'].items():
        for instance, pin in special['connections']:
            if instance in bonds:
                if pin != 'pad' or instance in net_of:
                    raise PadTableError(f'{path}: {instance} pin {pin} on net {net}'
                                        + (f' and on {net_of[instance]}' if instance in net_of else ''))
                net_of[instance] = net

    rows = []
    for name, bond in bonds.items():
        pad = name[len(BOND_PREFIX):]
        master = pads[pad]['master']
        if master not in PAD_USES:
            raise PadTableError(f'{path}: pad cell {pad} is a {master}, which the table does not know')
        use = PAD_USES[master]
        if name not in net_of:
            raise PadTableError(f'{path}: {name} is on no special net')
        net = net_of[name]
        special = layout['special_nets'][net]
        if use in SUPPLY_NETS:
            if net != SUPPLY_NETS[use] or special['use'] not in ('POWER', 'GROUND'):
                raise PadTableError(f'{path}: {use} pad {pad} is on {net} ({special["use"]})')
        else:
            ports = [pin for instance, pin in special['connections'] if instance == 'PIN']
            if len(ports) != 1 or (pad, 'pad') not in special['connections']:
                raise PadTableError(f'{path}: net {net} of {name} does not join one port and the pad pin of {pad}')
            port = ports[0]
            if port not in layout['pins'] or layout['pins'][port]['direction'] != PIN_DIRECTIONS[use]:
                raise PadTableError(f'{path}: port {port} of the {use} pad {pad} is missing or not an {PIN_DIRECTIONS[use]}')
            net = port

        width, height = bond_size
        if bond['orient'] in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        x = bond['x'] + width / 2
        y = bond['y'] + height / 2
        x0, y0, x1, y1 = layout['die']
        distance = {'west': x - x0, 'east': x1 - x, 'south': y - y0, 'north': y1 - y}
        nearest = sorted(distance, key=distance.get)
        if distance[nearest[1]] - distance[nearest[0]] < 1.0:
            raise PadTableError(f'{path}: {name} at ({x:.2f}, {y:.2f}) lies as near the {nearest[0]} edge as the {nearest[1]}')
        rows.append({'edge': nearest[0], 'name': unescape(net), 'cell': master, 'use': use, 'x': x, 'y': y})

    # Order along each edge: west to east, south to north
    rows.sort(key=lambda row: (EDGES.index(row['edge']), row['y'] if row['edge'] in ('west', 'east') else row['x']))
    for edge in EDGES:
        for number, row in enumerate([row for row in rows if row['edge'] == edge], 1):
            row['number'] = number
    return rows


# RST

def table(header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = '  '.join('=' * width for width in widths)
    text = [rule, '  '.join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += ['  '.join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]
    text.append(rule)
    return '\n'.join(text)


def write_rst(rows, layout, def_path, digest, out):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    source = os.path.relpath(os.path.abspath(def_path), root)
    if source.startswith('..'):
        source = def_path
    x0, y0, x1, y1 = layout['die']
    counts = {use: sum(1 for row in rows if row['use'] == use) for use in dict.fromkeys(PAD_USES.values())}
    summary = ', '.join(f'{count} {use}' for use, count in counts.items() if count)
    text = (f'This table is generated by ``flow/pad_table.py`` from the DEF ``{source}`` '
            f'(design {layout["design"]}, die {x1 - x0:g} x {y1 - y0:g} um, SHA-256 {digest[:16]}). '
            f'It lists {len(rows)} pads: {summary}. Positions are bond-pad centres in um from the lower left '
            'corner of the die. Pads are numbered along each edge from west to east on the south and north '
            'edges, and from south to north on the west and east edges.')
    lines = [
        f'.. Generated by flow/pad_table.py from {source}. Do not edit.',
        '',
        textwrap.fill(text, 78, break_on_hyphens=False, break_long_words=False),
        '',
        table(['Edge', 'No.', 'Pad', 'Cell', 'Use', 'x (um)', 'y (um)'],
              [[row['edge'], str(row['number']), row['name'], row['cell'], row['use'],
                f'{row["x"]:.2f}', f'{row["y"]:.2f}'] for row in rows]),
        '',
    ]
    temporary = out + '.new'
    with open(temporary, 'w') as stream:
        stream.write('\n'.join(lines))
    os.replace(temporary, out)


def main():
    parser = argparse.ArgumentParser(description='Pad ring table of the chip from its DEF, as reStructuredText.')
    parser.add_argument('def_file', help="the chip's DEF")
    parser.add_argument('--lef', required=True, help='LEF of the bond pad cell')
    parser.add_argument('--bond-pad', default='bondpad_70x70', help='bond pad cell')
    parser.add_argument('--out', required=True, help='reStructuredText file to write')
    arguments = parser.parse_args()
    try:
        bond_size = macro_size(arguments.lef, arguments.bond_pad)
        layout = read_def(arguments.def_file)
        rows = pad_ring(layout, arguments.bond_pad, bond_size, arguments.def_file)
        with open(arguments.def_file, 'rb') as stream:
            digest = hashlib.sha256(stream.read()).hexdigest()
        write_rst(rows, layout, arguments.def_file, digest, arguments.out)
    except (PadTableError, OSError, ValueError, IndexError) as error:
        print(f'pad_table: {error}', file=sys.stderr)
        return 1
    print(f'pad_table: {len(rows)} pads written to {arguments.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
