#!/usr/bin/env python3

import argparse
import csv
import math
import os
import re
import sys


class MeasureError(Exception):
    pass


BIN_UM = 50.0


# TECHNOLOGY LEF

def read_tech(path):
    """Layer order and the DC current limits (mA per um, or per cut)."""
    if not os.path.isfile(path):
        raise MeasureError(f'missing technology LEF {path}')
    with open(path) as stream:
        text = re.sub(r'#[^\n]*', '', stream.read())
    order = []
    kinds = {}
    limits = {}
    for match in re.finditer(r'^\s*LAYER\s+(\S+)(.*?)^\s*END\s+\1\b', text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        kind = re.search(r'\bTYPE\s+(\w+)\s*;', body)
        if not kind:
            raise MeasureError(f'{path}: layer {name} has no TYPE')
        kinds[name] = kind.group(1)
        if kind.group(1) in ('ROUTING', 'CUT'):
            order.append(name)
        limit = re.search(r'\bDCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;', body)
        if limit:
            limits[name] = float(limit.group(1))
        elif re.search(r'\bDCCURRENTDENSITY\b', body):
            raise MeasureError(f'{path}: cannot read the current limit of {name}')
    cut_between = {}
    for index in range(1, len(order) - 1):
        below, cut, above = order[index - 1], order[index], order[index + 1]
        if kinds[cut] == 'CUT' and kinds[below] == 'ROUTING' and kinds[above] == 'ROUTING':
            cut_between[(below, above)] = cut
            cut_between[(above, below)] = cut
    return limits, cut_between


# SHAPES

def bins(x0, y0, x1, y1):
    for i in range(int(math.floor(x0 / BIN_UM)), int(math.floor(x1 / BIN_UM)) + 1):
        for j in range(int(math.floor(y0 / BIN_UM)), int(math.floor(y1 / BIN_UM)) + 1):
            yield i, j


def read_shapes(path):
    index = {}
    macros = []
    count = 0
    with open(path, newline='') as stream:
        for row in csv.DictReader(stream):
            try:
                x0, y0, x1, y1 = (float(row[key]) for key in ('x0', 'y0', 'x1', 'y1'))
                shape = (row['kind'], row['layer'], x0, y0, x1, y1, int(row['cuts']))
            except (KeyError, ValueError) as error:
                raise MeasureError(f'{path}: cannot read the line {row}: {error}')
            if row['kind'] == 'macro':
                macros.append(shape)
                continue
            for key in bins(x0, y0, x1, y1):
                index.setdefault((row['layer'],) + key, []).append(shape)
            count += 1
    if count == 0:
        raise MeasureError(f'{path}: no shapes')
    return index, macros


def inside(shape, x, y, margin=1e-3):
    return shape[2] - margin <= x <= shape[4] + margin and shape[3] - margin <= y <= shape[5] + margin


def overlap(first, second):
    return first[2] <= second[4] and second[2] <= first[4] and first[3] <= second[5] and second[3] <= first[5]


def candidates(index, layer, x, y):
    return index.get((layer, int(math.floor(x / BIN_UM)), int(math.floor(y / BIN_UM))), [])


# CURRENT DENSITY

def check_currents(path, shapes, limits, cut_between):
    """Each wire piece against its layer's limit per um of width, each via
    against its cut layer's limit per cut. Returns the worst use of each
    layer, the pieces over their limit, and the count of pieces on macro
    pins, which are the macro's own metal and are not judged."""
    index, macros = shapes
    worst = {}
    over = []
    pieces = 0
    on_macros = 0
    with open(path, newline='') as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or len(header) != 7:
            raise MeasureError(f'{path}: unexpected header {header}')
        for row in reader:
            try:
                layer0, x0, y0, layer1, x1, y1, amperes = (
                    row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), float(row[6]))
            except (IndexError, ValueError):
                raise MeasureError(f'{path}: cannot read the line {row}')
            pieces += 1
            milliamps = abs(amperes) * 1000.0
            if layer0 == layer1:
                layer = layer0
                near = [shape for shape in candidates(index, layer, x0, y0) + candidates(index, layer, x1, y1)
                        if shape[0] == 'wire']
                # The piece runs along its wire, so the width is the other
                # side. A piece between two overlapping shapes (the metal of
                # neighbouring vias) takes the narrower of the two.
                along_x = abs(x1 - x0) >= abs(y1 - y0)

                def side(shape):
                    return shape[5] - shape[3] if along_x else shape[4] - shape[2]

                whole = [shape for shape in near if inside(shape, x0, y0) and inside(shape, x1, y1)]
                if whole:
                    width = max(side(shape) for shape in whole)
                else:
                    pairs = [min(side(first), side(second))
                             for first in near if inside(first, x0, y0)
                             for second in near if inside(second, x1, y1) and overlap(first, second)]
                    if not pairs:
                        if (any(inside(macro, x0, y0) for macro in macros)
                                and any(inside(macro, x1, y1) for macro in macros)):
                            on_macros += 1
                            continue
                        raise MeasureError(f'{path}: no {layer} wire holds the piece {row[:6]}')
                    width = max(pairs)
                capacity = width
                unit = 'mA/um'
            else:
                layer = cut_between.get((layer0, layer1))
                shapes = []
                if layer is not None:
                    shapes = [shape for shape in candidates(index, layer, x0, y0)
                              if shape[0] == 'via' and inside(shape, x0, y0)]
                if not shapes:
                    # A connection inside a partition belongs to the
                    # partition's own grid, which its own run judges.
                    if (any(inside(macro, x0, y0) for macro in macros)
                            and any(inside(macro, x1, y1) for macro in macros)):
                        on_macros += 1
                        continue
                    if layer is None:
                        raise MeasureError(f'{path}: no cut layer between {layer0} and {layer1}')
                    raise MeasureError(f'{path}: no {layer} via at {x0}, {y0}')
                capacity = sum(shape[6] for shape in shapes)
                unit = 'mA/cut'
            if layer not in limits:
                raise MeasureError(f'the technology LEF gives no current limit for {layer}')
            density = milliamps / capacity
            use = density / limits[layer]
            if layer not in worst or use > worst[layer][0]:
                worst[layer] = (use, density, unit, (x0, y0, x1, y1))
            if use > 1.0:
                over.append((use, layer, density, unit, (x0, y0, x1, y1)))
    if pieces == 0:
        raise MeasureError(f'{path}: no wire pieces')
    return pieces, on_macros, worst, over


# STATIC DROP

def worst_drop(path, volts, ground):
    values = []
    with open(path, newline='') as stream:
        for row in csv.DictReader(stream):
            try:
                values.append(float(row['Voltage']))
            except (KeyError, ValueError):
                raise MeasureError(f'{path}: cannot read the line {row}')
    if not values:
        raise MeasureError(f'{path}: no pin voltages')
    return max(values) if ground else volts - min(values)


def read_summary(folder):
    path = os.path.join(folder, 'summary.txt')
    if not os.path.isfile(path):
        raise MeasureError(f'missing {path}')
    design = None
    notes = []
    nets = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == 'design':
                design = words[1]
            elif words[0] == 'net':
                match = re.match(r'net (\S+) (POWER|GROUND) ([0-9.]+) V, (\d+) sources by (\w+)', line.strip())
                if not match:
                    raise MeasureError(f'{path}: cannot read the line {line.strip()}')
                nets.append((match.group(1), match.group(2) == 'GROUND', int(match.group(4)), match.group(5)))
            elif words[0] in ('activity', 'block_power', 'block_supply', 'total_power', 'pad_power', 'feed', 'fed'):
                notes.append(line.strip())
            else:
                raise MeasureError(f'{path}: cannot read the line {line.strip()}')
    if design is None or not nets:
        raise MeasureError(f'{path}: no design or no nets')
    return design, notes, nets


# REPORT

def main():
    parser = argparse.ArgumentParser(description='Grid current density and static drop of one or more levels.')
    parser.add_argument('--tech-lef', required=True)
    parser.add_argument('--supply', type=float, required=True, help='supply in volts')
    parser.add_argument('--rail-limit', type=float, required=True,
                        help='static drop of a rail over all levels, percent of the supply')
    parser.add_argument('--report', required=True)
    parser.add_argument('levels', nargs='+', help='output folders of power_grid.tcl, top level first')
    arguments = parser.parse_args()

    lines = []
    misses = []
    try:
        limits, cut_between = read_tech(arguments.tech_lef)
        drops = {}
        for folder in arguments.levels:
            design, notes, nets = read_summary(folder)
            lines.append(f'level {design} ({folder})')
            lines.extend(f'  {note}' for note in notes)
            for net, ground, sources, feed in nets:
                index = read_shapes(os.path.join(folder, f'{net}.shapes.csv'))
                pieces, on_macros, worst, over = check_currents(os.path.join(folder, f'{net}.current.csv'),
                                                     index, limits, cut_between)
                drop = worst_drop(os.path.join(folder, f'{net}.voltage.csv'), arguments.supply, ground)
                share = 100.0 * drop / arguments.supply
                drops.setdefault(net, []).append((design, share))
                lines.append(f'  {net}: {sources} sources by {feed}, worst static drop {1000 * drop:.2f} mV '
                             f'({share:.3f}% of {arguments.supply} V), {pieces} wire pieces, '
                             f'{on_macros} of them on the pins of macros, pads or partitions and not judged')
                lines.append(f'    {"layer":<10} {"worst":>10} {"unit":<7} {"limit":>6} {"use":>7}  at (um)')
                for layer in sorted(worst, key=lambda name: -worst[name][0]):
                    use, density, unit, place = worst[layer]
                    lines.append(f'    {layer:<10} {density:10.4f} {unit:<7} {limits[layer]:6.2f} {100 * use:6.1f}%  '
                                 + ' '.join(f'{value:.2f}' for value in place))
                for use, layer, density, unit, place in sorted(over, reverse=True)[:20]:
                    misses.append(f'{design} {net} {layer}: {density:.4f} {unit} over {limits[layer]} at '
                                  + ' '.join(f'{value:.2f}' for value in place))
                if len(over) > 20:
                    misses.append(f'{design} {net}: {len(over) - 20} more pieces over their limit')

        # The levels' drops add along a rail, so their sum is held to the
        # rail's limit. One level alone is only reported.
        if len(arguments.levels) > 1:
            lines.append('')
            lines.append(f'rail drop over the levels (limit {arguments.rail_limit}%)')
            for net, shares in drops.items():
                if len(shares) != len(arguments.levels):
                    raise MeasureError(f'net {net} is not analysed at every level')
                total = sum(share for _, share in shares)
                parts = ' + '.join(f'{design} {share:.3f}%' for design, share in shares)
                lines.append(f'  {net}: {parts} = {total:.3f}%')
                if total > arguments.rail_limit:
                    misses.append(f'{net}: rail drop {total:.3f}% over {arguments.rail_limit}%')
    except (MeasureError, OSError) as error:
        print(f'measure: {error}', file=sys.stderr)
        return 2

    lines.append('')
    lines.extend(f'MISS: {miss}' for miss in misses)
    lines.append('PASS' if not misses else f'FAIL: {len(misses)} missed')
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, 'w') as stream:
        stream.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    return 0 if not misses else 1


if __name__ == '__main__':
    sys.exit(main())
