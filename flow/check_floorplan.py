#!/usr/bin/env python3

import argparse
import fnmatch
import json
import math
import os
import re
import sys


class CheckError(Exception):
    pass


# MAKE SETTINGS

def read_settings(path, known):
    values = dict(known)
    pattern = re.compile(r'^(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|\+=|:=|=)\s*(.*)$')
    with open(path) as stream:
        lines = stream.read().replace('\\\n', ' ').splitlines()
    for number, line in enumerate(lines, 1):
        text = line.split('#', 1)[0].strip()
        if not text:
            continue
        if text.startswith('include '):
            included = expand(text[len('include '):].strip(), values, f'{path}:{number}')
            if not os.path.isfile(included):
                raise CheckError(f'{path}:{number}: included settings {included} are missing')
            values = read_settings(included, values)
            continue
        match = pattern.match(text)
        if not match:
            raise CheckError(f'{path}:{number}: cannot read the setting line: {line.strip()}')
        name, operator, value = match.groups()
        value = expand(value.strip(), values, f'{path}:{number}')
        if operator == '?=' and name in values:
            continue
        if operator == '+=' and name in values:
            values[name] = (values[name] + ' ' + value).strip()
        else:
            values[name] = value
    return values


def expand(text, values, where):
    def replace(match):
        name = match.group(1) or match.group(2)
        if name not in values:
            raise CheckError(f'{where}: {name} is not defined for the check')
        return values[name]
    result = re.sub(r'\$\(([A-Za-z_][A-Za-z0-9_]*)\)|\$\{([A-Za-z_][A-Za-z0-9_]*)\}', replace, text)
    if '$(' in result or '${' in result:
        raise CheckError(f'{where}: cannot expand {text}')
    return result


# LEF

def read_lef(path, cells, layers):
    with open(path) as stream:
        tokens = re.sub(r'#[^\n]*', '', stream.read()).split()
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == 'LAYER' and index + 2 < len(tokens) and tokens[index + 2] == 'TYPE':
            name = tokens[index + 1]
            end = tokens.index('END', index)
            while tokens[end + 1] != name:
                end = tokens.index('END', end + 1)
            body = tokens[index:end]
            if 'TYPE' in body and body[body.index('TYPE') + 1] == 'ROUTING' and name not in layers:
                layers.append(name)
            index = end + 2
            continue
        if word == 'PROPERTYDEFINITIONS':
            while not (tokens[index] == 'END' and tokens[index + 1] == 'PROPERTYDEFINITIONS'):
                index += 1
            index += 2
            continue
        if word == 'MACRO':
            name = tokens[index + 1]
            cell = {'class': '', 'width': 0.0, 'height': 0.0, 'pins': {}}
            index += 2
            while not (tokens[index] == 'END' and tokens[index + 1] == name):
                if tokens[index] == 'CLASS':
                    end = tokens.index(';', index)
                    cell['class'] = ' '.join(tokens[index + 1:end])
                    index = end
                elif tokens[index] == 'SIZE':
                    cell['width'] = float(tokens[index + 1])
                    cell['height'] = float(tokens[index + 3])
                elif tokens[index] == 'PIN':
                    pin = tokens[index + 1]
                    end = index + 2
                    while not (tokens[end] == 'END' and tokens[end + 1] == pin):
                        if tokens[end] == 'DIRECTION':
                            cell['pins'][pin] = tokens[end + 1]
                        end += 1
                    index = end + 1
                elif tokens[index] == 'OBS':
                    while tokens[index] != 'END':
                        index += 1
                index += 1
            cells.setdefault(name, cell)
            index += 2
            continue
        index += 1


# DEF

def def_sections(path):
    with open(path) as stream:
        text = stream.read()
    header = {}
    match = re.search(r'UNITS DISTANCE MICRONS (\d+)\s*;', text)
    if not match:
        raise CheckError(f'{path}: no UNITS line')
    header['dbu'] = int(match.group(1))
    match = re.search(r'DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;', text)
    if not match:
        raise CheckError(f'{path}: no DIEAREA line')
    header['die'] = tuple(int(value) / header['dbu'] for value in match.groups())
    sections = {}
    for name in ('COMPONENTS', 'PINS', 'NETS', 'SPECIALNETS', 'BLOCKAGES'):
        found = re.search(rf'^{name}\s+(\d+)\s*;(.*?)^END {name}', text, re.S | re.M)
        if found:
            entries = [entry.strip() for entry in found.group(2).split(';')]
            entries = [entry for entry in entries if entry]
            sections[name] = entries
    header['rows'] = re.findall(r'^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s', text, re.M)
    return header, sections


def parse_components(entries, dbu):
    components = {}
    for entry in entries:
        tokens = entry.split()
        if tokens[0] != '-':
            raise CheckError(f'cannot read component entry: {entry[:80]}')
        name, master = tokens[1], tokens[2]
        status, x, y, orient = 'UNPLACED', None, None, None
        for index, token in enumerate(tokens):
            if token in ('PLACED', 'FIXED', 'COVER') and tokens[index + 1] == '(':
                status = token
                x = int(tokens[index + 2]) / dbu
                y = int(tokens[index + 3]) / dbu
                orient = tokens[index + 5]
        components[name] = {'master': master, 'status': status, 'x': x, 'y': y, 'orient': orient}
    return components


def parse_pins(entries, dbu):
    pins = {}
    for entry in entries:
        tokens = entry.split()
        name = tokens[1]
        pin = {'net': None, 'use': 'SIGNAL', 'direction': None, 'layers': [], 'x': None, 'y': None, 'ports': []}
        for index, token in enumerate(tokens):
            if token == 'NET':
                pin['net'] = tokens[index + 1]
            elif token == 'USE':
                pin['use'] = tokens[index + 1]
            elif token == 'DIRECTION':
                pin['direction'] = tokens[index + 1]
            elif token == 'LAYER':
                pin['layers'].append(tokens[index + 1])
            elif token in ('PLACED', 'FIXED') and tokens[index + 1] == '(':
                pin['ports'].append((int(tokens[index + 2]) / dbu, int(tokens[index + 3]) / dbu))
                if pin['x'] is None:
                    pin['x'], pin['y'] = pin['ports'][0]
        pins[name] = pin
    return pins


def parse_nets(entries):
    nets = {}
    for entry in entries:
        head, _, rest = entry.partition('+')
        tokens = head.split()
        name = tokens[1]
        connections = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)
        layers = set(re.findall(r'(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)', '+' + rest))
        nets[name] = {'connections': connections, 'layers': layers}
    return nets


def special_layers(entries):
    layers = set()
    for entry in entries:
        if not special_signal(entry):
            layers.update(re.findall(r'(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)', entry))
    return layers


# A port on a pad's bond pad is written as a special net of signal use.
def special_signal(entry):
    found = re.search(r'\+\s*USE\s+(\S+)', entry)
    return found is not None and found.group(1) not in ('POWER', 'GROUND')


def add_special_signal_nets(nets, entries):
    for name, net in parse_nets([entry for entry in entries if special_signal(entry)]).items():
        if name in nets:
            nets[name]['connections'] += [item for item in net['connections'] if item not in nets[name]['connections']]
            nets[name]['layers'] |= net['layers']
        else:
            nets[name] = net


# GEOMETRY

def placed_box(component, cell):
    width, height = cell['width'], cell['height']
    if component['orient'] in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    return (component['x'], component['y'], component['x'] + width, component['y'] + height)


# The top region between four partitions in the core's quadrants: the band
# across the core between the partition rows. The centre channel between
# the partition columns and the rest of the core outside the partitions are
# plain channels, each at most max_channel_um wide.
def top_region(components, cells, master, core, max_channel):
    boxes = [placed_box(component, cells[master]) for component in components.values()
             if component['master'] == master]
    if len(boxes) != 4:
        raise CheckError(f'the top region needs four {master} partitions, the DEF has {len(boxes)}')
    west = sorted(boxes, key=lambda box: box[0])[:2]
    east = sorted(boxes, key=lambda box: box[0])[2:]
    south = sorted(boxes, key=lambda box: box[1])[:2]
    north = sorted(boxes, key=lambda box: box[1])[2:]
    channels = {
        'centre': min(box[0] for box in east) - max(box[2] for box in west),
        'west': min(box[0] for box in west) - core[0],
        'east': core[2] - max(box[2] for box in east),
        'south': min(box[1] for box in south) - core[1],
        'north': core[3] - max(box[3] for box in north),
    }
    band = min(box[1] for box in north) - max(box[3] for box in south)
    if band <= 0 or min(channels.values()) < 0:
        raise CheckError(f'the partitions leave no band between them (band {band:.2f} um) or overlap the core edge')
    width, height = core[2] - core[0], core[3] - core[1]
    region = band * width
    partitions = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
    wide = {name: size for name, size in channels.items() if size > max_channel + 0.001}
    return region, partitions, width * height - partitions - region, channels, wide


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# CHECKS

class Report:
    # A miss listed in signoff/pending under check_floorplan/LEVEL/CHECK is
    # printed and not counted, as sign-off treats its own pending rows.
    def __init__(self, listed=()):
        self.failed = 0
        self.listed = set(listed)

    def result(self, passed, name, detail):
        if passed:
            print(f'PASS {name}: {detail}')
        elif name in self.listed:
            print(f'LISTED MISS {name}: {detail}')
        else:
            self.failed += 1
            print(f'FAIL {name}: {detail}')


def listed_misses(root, level):
    prefix = f'check_floorplan/{level}/'
    names = []
    path = os.path.join(root, 'signoff', 'pending')
    if os.path.exists(path):
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words and words[0].startswith(prefix):
                    names.append(words[0][len(prefix):])
    return names


def check(def_path, targets, root, stage='routed'):
    level = os.path.basename(os.path.dirname(targets['settings']))
    report = Report(listed_misses(root, level))
    environment = {key: value for key, value in os.environ.items()}
    environment.setdefault('FLOW_HOME', '/opt/orfs/flow')
    environment.setdefault('PDK_ROOT', '/opt/pdk')
    environment['PROJECT_ROOT'] = root
    settings = read_settings(os.path.join(root, targets['settings']), environment)
    if 'PLATFORM' not in settings:
        raise CheckError('the settings give no PLATFORM')
    settings.setdefault('PLATFORM_DIR', os.path.join(settings['FLOW_HOME'], 'platforms', settings['PLATFORM']))

    cells, layers = {}, []
    lef_paths = [expand(path, settings, 'targets') for path in targets['lefs']]
    lef_paths += settings.get('ADDITIONAL_LEFS', '').split()
    for path in lef_paths:
        if not os.path.isfile(path):
            raise CheckError(f'LEF {path} is missing')
        read_lef(path, cells, layers)
    if not layers:
        raise CheckError('no routing layer in the LEF files')

    header, sections = def_sections(def_path)
    for name in ('COMPONENTS', 'PINS', 'NETS'):
        if name not in sections:
            raise CheckError(f'{def_path}: no {name} section')
    dbu = header['dbu']
    components = parse_components(sections['COMPONENTS'], dbu)
    pins = parse_pins(sections['PINS'], dbu)
    nets = parse_nets(sections['NETS'])
    add_special_signal_nets(nets, sections.get('SPECIALNETS', []))
    missing = sorted({component['master'] for component in components.values()} - set(cells))
    if missing:
        raise CheckError(f'masters without LEF: {" ".join(missing[:5])}')

    # Outline
    die_setting = [float(value) for value in settings['DIE_AREA'].split()]
    core = [float(value) for value in settings['CORE_AREA'].split()]
    same_die = all(abs(a - b) < 0.001 for a, b in zip(die_setting, header['die']))
    report.result(same_die, 'outline', f'DEF die {header["die"]}, settings die {tuple(die_setting)}')
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Placement status
    unplaced = [name for name, component in components.items() if component['status'] == 'UNPLACED']
    report.result(not unplaced, 'placed', f'{len(components)} instances, {len(unplaced)} unplaced'
                  + (f' (such as {unplaced[0]})' if unplaced else ''))
    if unplaced:
        return report

    # Utilization
    excluded_classes = set(targets['utilization'].get('excluded_classes', []))
    excluded_names = targets['utilization'].get('excluded_cells', [])
    cell_area = macro_area = 0.0
    cell_count = 0
    for name, component in components.items():
        cell = cells[component['master']]
        area = cell['width'] * cell['height']
        if cell['class'].startswith('BLOCK'):
            macro_area += area
        elif cell['class'] in excluded_classes or any(fnmatch.fnmatch(component['master'], pattern)
                                                      for pattern in excluded_names):
            continue
        else:
            cell_area += area
            cell_count += 1
    low, high = targets['utilization']['min_pct'], targets['utilization']['max_pct']
    # The clock tree, hold repair and antenna cells add 3 to 5% of the area
    # after placement, so a placed DEF is held to the maximum alone and the
    # whole range binds on the routed one.
    judged_low = low if stage == 'routed' else 0.0
    target_text = f'target {low} to {high}%' + ('' if stage == 'routed' else ', at placement at most the maximum')
    partition_master = targets['utilization'].get('partition_master')
    if partition_master:
        max_channel = targets['utilization']['max_channel_um']
        region, partition_area, channel_area, channels, wide = top_region(components, cells, partition_master, core,
                                                                         max_channel)
        report.result(not wide, 'channels',
                      ', '.join(f'{name} {size:.2f} um' for name, size in channels.items())
                      + f', at most {max_channel} um')
        macro_area -= partition_area
        utilization = 100.0 * (cell_area + macro_area) / region
        report.result(judged_low <= utilization <= high, 'utilization',
                      f'{utilization:.1f}% of the top region (cells {cell_count}, {cell_area:.0f} um2, '
                      f'macros {macro_area:.0f} um2, band {region:.0f} um2 of a core of {core_area:.0f} um2, '
                      f'less partitions {partition_area:.0f} um2 and plain channels {channel_area:.0f} um2), '
                      + target_text)
    else:
        utilization = 100.0 * (cell_area + macro_area) / core_area
        report.result(judged_low <= utilization <= high, 'utilization',
                      f'{utilization:.1f}% (cells {cell_count}, {cell_area:.0f} um2, macros {macro_area:.0f} um2, '
                      f'core {core_area:.0f} um2), ' + target_text)

    # Macros
    macros = {name: component for name, component in components.items()
              if cells[component['master']]['class'].startswith('BLOCK')}
    allowed = set(targets['macros']['orientations'])
    turned = [f'{name} {component["orient"]}' for name, component in macros.items() if component['orient'] not in allowed]
    report.result(not turned, 'macro orientation',
                  f'{len(macros)} macros, allowed {" ".join(sorted(allowed))}' + (f', not allowed: {", ".join(turned)}' if turned else ''))
    boxes = {name: placed_box(component, cells[component['master']]) for name, component in macros.items()}
    outside = [name for name, box in boxes.items()
               if box[0] < core[0] - 0.001 or box[1] < core[1] - 0.001 or box[2] > core[2] + 0.001 or box[3] > core[3] + 0.001]
    report.result(not outside, 'macros in core', f'{len(outside)} outside' + (f': {", ".join(outside)}' if outside else ''))
    names = sorted(boxes)
    overlapping = [f'{a} {b}' for i, a in enumerate(names) for b in names[i + 1:] if overlap(boxes[a], boxes[b])]
    report.result(not overlapping, 'macro overlap', f'{len(overlapping)} overlapping pairs')
    tolerance = targets['macros'].get('edge_tolerance_um', 1.0)
    for rule in targets['macros']['rules']:
        chosen = [name for name in names if cells and components[name]['master'] == rule['master']
                  and re.search(rule['instance'], name)]
        problems = []
        if len(chosen) != 1:
            problems.append(f'{len(chosen)} instances match')
        for name in chosen:
            box, orient = boxes[name], components[name]['orient']
            if orient != rule['orient']:
                problems.append(f'{name} is {orient}')
            distance = {'north': core[3] - box[3], 'south': box[1] - core[1],
                        'east': core[2] - box[2], 'west': box[0] - core[0]}
            for edge in rule['edges']:
                if distance[edge] > tolerance:
                    problems.append(f'{name} is {distance[edge]:.1f} um off the {edge} edge')
        report.result(not problems, f'macro {rule["name"]}',
                      f'{rule["master"]} {rule["orient"]} on {" and ".join(rule["edges"])}'
                      + (f': {"; ".join(problems)}' if problems else ''))

    # Keep-outs
    keepout = targets['keepouts']
    zones = []
    for name, component in macros.items():
        box = boxes[name]
        pins_south = component['orient'] in ('N', 'FN')
        pin_side, other = keepout['pin_side_um'], keepout['other_um']
        zones.append((name, (box[0] - other, box[1] - (pin_side if pins_south else other),
                             box[2] + other, box[3] + (other if pins_south else pin_side))))
    intruders = []
    for name, component in components.items():
        cell = cells[component['master']]
        if cell['class'].startswith('BLOCK'):
            continue
        box = placed_box(component, cell)
        for macro, zone in zones:
            if overlap(box, zone):
                intruders.append(f'{name} in the keep-out of {macro}')
                break
    report.result(not intruders, 'keep-outs',
                  f'{keepout["pin_side_um"]} um on the pin side, {keepout["other_um"]} um elsewhere; '
                  f'{len(intruders)} cells inside' + (f', such as {intruders[0]}' if intruders else ''))

    # Pins
    rule = targets['pins']
    die = header['die']
    corner = rule.get('corner', 'southwest')
    corner_x = die[2] if 'east' in corner else die[0]
    corner_y = die[1] if 'south' in corner else die[3]
    limit = rule.get('max_from_corner_um')
    edge_of = {'east': lambda pin: abs(pin['x'] - die[2]), 'west': lambda pin: abs(pin['x'] - die[0]),
               'north': lambda pin: abs(pin['y'] - die[3]), 'south': lambda pin: abs(pin['y'] - die[1])}
    wrong_side, far, unplaced_pins = [], [], []
    signal_pins = {name: pin for name, pin in pins.items() if pin['use'] not in ('POWER', 'GROUND')}
    for name, pin in signal_pins.items():
        if pin['x'] is None:
            unplaced_pins.append(name)
            continue
        on_edges = [edge for edge in rule['edges'] if edge_of[edge](pin) <= rule.get('edge_tolerance_um', 1.0)]
        if not on_edges:
            wrong_side.append(name)
            continue
        along = abs(pin['y'] - corner_y) if on_edges[0] in ('east', 'west') else abs(pin['x'] - corner_x)
        if limit is not None and along > limit:
            far.append(f'{name} {along:.0f} um')
    report.result(not (wrong_side or far or unplaced_pins), 'pin sides',
                  f'{len(signal_pins)} signal pins on {" and ".join(rule["edges"])}'
                  + (f' within {limit} um of the {corner} corner' if limit is not None else '')
                  + f'; {len(unplaced_pins)} unplaced, '
                  f'{len(wrong_side)} on other edges, {len(far)} too far'
                  + (f' (such as {(unplaced_pins + wrong_side + far)[0]})' if unplaced_pins or wrong_side or far else ''))

    # Ports on bond pads take the pad's layer.
    on_bond_pads = set()
    if 'bond_pads' in rule:
        pads = [placed_box(component, cells[component['master']]) for component in components.values()
                if any(fnmatch.fnmatch(component['master'], pattern) for pattern in rule['bond_pads'])]
        for name, pin in signal_pins.items():
            if any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in pads for x, y in pin['ports']):
                on_bond_pads.add(name)
        off_pads = sorted(set(signal_pins) - on_bond_pads)
        report.result(not off_pads, 'pins on bond pads',
                      f'{len(on_bond_pads)} of {len(signal_pins)} signal pins on {len(pads)} bond pads'
                      + (f', such as {off_pads[0]} off them' if off_pads else ''))

    # Edge of each port
    if 'port_edges' in rule:
        def nearest_edge(pin):
            return min(edge_of, key=lambda edge: edge_of[edge](pin))
        for edge, patterns in rule['port_edges'].items():
            named = sorted(name for name in signal_pins if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns))
            wrong = [f'{name} on {nearest_edge(signal_pins[name])}' for name in named
                     if signal_pins[name]['x'] is None or nearest_edge(signal_pins[name]) != edge]
            report.result(named and not wrong, f'pins {edge}',
                          f'{len(named)} ports of {" ".join(patterns)}' + (f', {len(wrong)} elsewhere: {", ".join(wrong[:4])}' if wrong else ''))
        given = {name for name in signal_pins for patterns in rule['port_edges'].values()
                 if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)}
        free = sorted(set(signal_pins) - given)
        report.result(not free, 'pins by edge', f'{len(given)} of {len(signal_pins)} signal pins have an edge'
                      + (f', not {", ".join(free[:4])}' if free else ''))
    for name, place in rule.get('corner_ports', {}).items():
        pin = signal_pins.get(name)
        if pin is None or pin['x'] is None:
            report.result(False, f'pin {name}', 'no such placed pin')
            continue
        x = die[2] if 'east' in place['corner'] else die[0]
        y = die[1] if 'south' in place['corner'] else die[3]
        distance = max(abs(pin['x'] - x), abs(pin['y'] - y))
        report.result(distance <= place['max_um'], f'pin {name}',
                      f'{distance:.0f} um from the {place["corner"]} corner, at most {place["max_um"]} um')

    # Routing layers
    rule = targets['routing']
    for key in ('min_layer', 'max_layer', 'max_supply_layer'):
        if rule[key] not in layers:
            raise CheckError(f'routing target {rule[key]} is no routing layer of the LEF')
    order = {layer: index for index, layer in enumerate(layers)}
    low, high = order[rule['min_layer']], order[rule['max_layer']]
    problems = []
    for key in ('MIN_ROUTING_LAYER', 'MAX_ROUTING_LAYER'):
        if settings.get(key) not in order:
            problems.append(f'{key} is {settings.get(key)}')
    if not problems:
        if order[settings['MAX_ROUTING_LAYER']] != high:
            problems.append(f'MAX_ROUTING_LAYER is {settings["MAX_ROUTING_LAYER"]}, not {rule["max_layer"]}')
        if order[settings['MIN_ROUTING_LAYER']] < low:
            problems.append(f'MIN_ROUTING_LAYER {settings["MIN_ROUTING_LAYER"]} lies below {rule["min_layer"]}')
    wire_layers = set()
    for net in nets.values():
        wire_layers |= net['layers']
    for name, pin in signal_pins.items():
        if name not in on_bond_pads:
            wire_layers |= set(pin['layers'])
    high_wires = sorted(layer for layer in wire_layers if order.get(layer, len(order)) > high or order.get(layer, -1) < low)
    if high_wires:
        problems.append(f'signal wires or pins on {" ".join(high_wires)}')
    supply = special_layers(sections.get('SPECIALNETS', []))
    for name, pin in pins.items():
        if pin['use'] in ('POWER', 'GROUND'):
            supply |= set(pin['layers'])
    high_supply = sorted(layer for layer in supply if order.get(layer, len(order)) > order[rule['max_supply_layer']])
    if high_supply:
        problems.append(f'supply wires on {" ".join(high_supply)}')
    routed = 'routed' if any(net['layers'] for net in nets.values()) else 'not yet routed'
    report.result(not problems, 'routing layers',
                  f'signals {rule["min_layer"]} to {rule["max_layer"]}, supply up to {rule["max_supply_layer"]}; '
                  f'settings {settings.get("MIN_ROUTING_LAYER")} to {settings.get("MAX_ROUTING_LAYER")}, {routed}'
                  + (f', {len(on_bond_pads)} pins on bond pads' if on_bond_pads else '')
                  + (f': {"; ".join(problems)}' if problems else ''))

    if 'scan' in targets:
        check_scan(targets['scan'], components, cells, nets, pins, report, settings.get('SCAN_EXCLUDE', '').split())
    return report


def check_scan(rule, components, cells, nets, pins, report, excluded):
    def is_scan(master):
        return any(fnmatch.fnmatch(master, pattern) for pattern in rule['scan_flops'])

    def passes(master):
        return any(fnmatch.fnmatch(master, pattern) for pattern in rule['pass_through'] + rule['inverting'])

    def inverts(master):
        return any(fnmatch.fnmatch(master, pattern) for pattern in rule['inverting'])

    # Arcs through cells whose pins the LEF gives no plain direction (pads)
    # and through hardened blocks, whose chains the walk takes as one step.
    arcs = {}
    for master_pattern, source, target in rule.get('arcs', []):
        for instance, component in components.items():
            if fnmatch.fnmatch(component['master'], master_pattern):
                arcs[(instance, source)] = target
    backward = {(instance, target): source for (instance, source), target in arcs.items()}

    plain = sorted(name for name, component in components.items()
                   if any(fnmatch.fnmatch(component['master'], pattern) for pattern in rule['plain_flops']))
    kept = [name for name in plain if any(fnmatch.fnmatchcase(name.replace('\\', ''), pattern) for pattern in excluded)]
    plain = [name for name in plain if name not in kept]
    # The first stage of a synchronizer stays a plain flop, so that it feeds
    # its second stage alone; the scan swap keeps off the same names.
    first_stage = rule.get('synchronizer_first_stage')
    first_stages = [name for name in plain if first_stage and re.search(first_stage, name)]
    plain = [name for name in plain if name not in first_stages]
    scan_flops = {name for name, component in components.items() if is_scan(component['master'])}
    report.result(not plain and scan_flops, 'scan flops',
                  f'{len(scan_flops)} scan flops, {len(plain)} flops without scan'
                  + (f', {len(kept)} kept off the chains by SCAN_EXCLUDE' if kept else '')
                  + (f', {len(first_stages)} synchronizer first stages kept off the chains' if first_stages else '')
                  + (f' (such as {plain[0]})' if plain else ''))

    loads, driver = {}, {}
    for net_name, net in nets.items():
        for instance, pin in net['connections']:
            if instance == 'PIN':
                continue
            direction = cells[components[instance]['master']]['pins'].get(pin, 'INPUT')
            if direction == 'OUTPUT':
                driver[net_name] = (instance, pin)
            loads.setdefault(net_name, []).append((instance, pin))
    output_pin = {}
    for instance, component in components.items():
        for pin, direction in cells[component['master']]['pins'].items():
            if direction == 'OUTPUT':
                output_pin.setdefault(instance, []).append(pin)
    net_of = {}
    for net_name, net in nets.items():
        for instance, pin in net['connections']:
            net_of[(instance, pin)] = net_name

    # Nets that a port held in shift reaches through pads and buffers. A
    # gate of rule['held']['gates'] passes scan data when all its other
    # inputs are on these nets.
    held_nets = set()
    held = rule.get('held')
    if held:
        todo, done = [(pins.get(held['port'], {}).get('net'), 0)], set()
        while todo:
            net_name, parity = todo.pop()
            if not net_name or (net_name, parity) in done or net_name not in nets:
                continue
            done.add((net_name, parity))
            if parity == 0:
                held_nets.add(net_name)
            for instance, pin in nets[net_name]['connections']:
                if instance == 'PIN':
                    continue
                master = components[instance]['master']
                if (instance, pin) in arcs:
                    todo.append((net_of.get((instance, arcs[(instance, pin)])), parity))
                elif passes(master) and cells[master]['pins'].get(pin) == 'INPUT':
                    todo += [(net_of.get((instance, out)), parity ^ inverts(master)) for out in output_pin.get(instance, [])]

    def held_gate(instance, pin):
        master = components[instance]['master']
        if not held or not any(fnmatch.fnmatch(master, pattern) for pattern in held['gates']):
            return False
        others = [other for other, direction in cells[master]['pins'].items() if direction == 'INPUT' and other != pin]
        return bool(others) and all(net_of.get((instance, other)) in held_nets for other in others)

    # Scan inputs and ports that a net reaches through buffers, inverters,
    # pads, held gates and blocks, each with the number of inversions on the
    # way; blocks crossed are listed.
    def reach(net_name, inversions, seen, crossed):
        flops, ports = [], []
        for instance, pin in nets[net_name]['connections']:
            if instance == 'PIN':
                ports.append((pin, inversions))
                continue
            master = components[instance]['master']
            following = []
            if pin == rule['data_pin'] and instance in scan_flops:
                flops.append((instance, inversions))
            elif (instance, pin) in arcs:
                following = [net_of.get((instance, arcs[(instance, pin)]))]
                if cells[master]['class'].startswith('BLOCK'):
                    crossed.append(instance)
            elif (passes(master) and cells[master]['pins'].get(pin) == 'INPUT') or held_gate(instance, pin):
                following = [net_of.get((instance, out)) for out in output_pin.get(instance, [])]
            for net in following:
                if net and net not in seen:
                    seen.add(net)
                    more_flops, more_ports = reach(net, inversions + inverts(master), seen, crossed)
                    flops += more_flops
                    ports += more_ports
        return flops, ports

    visited = set()
    lengths = []
    for chain in range(rule['chains']):
        start, end = rule['scan_in'].format(chain), rule['scan_out'].format(chain)
        problems = []
        net_name = pins.get(start, {}).get('net')
        length = 0
        crossed = []
        while net_name:
            flops, ports = reach(net_name, 0, {net_name}, crossed)
            ends = [inversions for port, inversions in ports if port == end]
            if ends and not flops:
                if ends[0] % 2:
                    problems.append(f'{end} is inverted')
                break
            if len(flops) != 1:
                problems.append(f'net {net_name} reaches {len(flops)} scan inputs')
                break
            flop, inversions = flops[0]
            if inversions % 2:
                problems.append(f'{flop} gets inverted scan data')
            if flop in visited:
                problems.append(f'{flop} is reached twice')
                break
            visited.add(flop)
            length += 1
            net_name = net_of.get((flop, rule['output_pin']))
        else:
            problems.append(f'the chain stops before {end}')
        lengths.append(length)
        report.result(not problems, f'scan chain {chain}', f'{start} to {end}, {length} flops'
                      + (f' and the chain of {" ".join(crossed)}' if crossed else '')
                      + (f': {"; ".join(problems)}' if problems else ''))
    left = scan_flops - visited
    report.result(not left, 'scan coverage', f'{len(visited)} of {len(scan_flops)} scan flops on the chains'
                  + (f', such as {sorted(left)[0]} off them' if left else ''))
    if lengths and max(lengths):
        spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
        report.result(spread <= rule['max_imbalance_pct'], 'scan balance',
                      f'chains of {" ".join(map(str, lengths))} flops, {spread:.1f}% apart, at most {rule["max_imbalance_pct"]}%')

    enable_net = pins.get(rule['enable'], {}).get('net')
    wrong = []
    for flop in sorted(scan_flops):
        net_name = net_of.get((flop, rule['enable_pin']))
        inversions = 0
        steps = 0
        while net_name and net_name != enable_net and steps < 64:
            source = driver.get(net_name)
            if source in backward:
                net_name = net_of.get((source[0], backward[source]))
                steps += 1
                continue
            if not source or not passes(components[source[0]]['master']):
                net_name = None
                break
            master = components[source[0]]['master']
            inputs = [pin for pin, direction in cells[master]['pins'].items() if direction == 'INPUT']
            net_name = net_of.get((source[0], inputs[0])) if len(inputs) == 1 else None
            inversions += inverts(master)
            steps += 1
        if net_name != enable_net or inversions % 2:
            wrong.append(flop)
    report.result(enable_net is not None and not wrong, 'scan enable',
                  f'{len(scan_flops) - len(wrong)} of {len(scan_flops)} scan enables driven from {rule["enable"]} through buffers'
                  + (f', such as {wrong[0]} not' if wrong else ''))


def main():
    parser = argparse.ArgumentParser(description='Floorplan and scan checks of a placed DEF.')
    parser.add_argument('files', nargs='+', metavar='[TARGETS] DEF',
                        help='the placed DEF, after the targets file when --targets is not given')
    parser.add_argument('--targets')
    parser.add_argument('--stage', choices=('placed', 'routed'), default='routed',
                        help='placed holds utilization to the maximum alone')
    parser.add_argument('--root', default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    arguments = parser.parse_args()
    if arguments.targets is None and len(arguments.files) == 2:
        arguments.targets, arguments.def_file = arguments.files
    elif arguments.targets is not None and len(arguments.files) == 1:
        arguments.def_file = arguments.files[0]
    else:
        parser.error('give the DEF with --targets, or the targets file and the DEF')
    try:
        with open(arguments.targets) as stream:
            targets = json.load(stream)
        report = check(arguments.def_file, targets, arguments.root, arguments.stage)
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        print(f'FAIL check: {type(error).__name__}: {error}')
        return 2
    print(f'{"FAILED" if report.failed else "PASSED"}: {report.failed} checks failed')
    return 1 if report.failed else 0


if __name__ == '__main__':
    sys.exit(main())
