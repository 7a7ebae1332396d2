"""Removes metal fill that lies closer than the kit's filler space to other fill.

Release 1.1 step after the top's fill (fill.py). The fill steps there place
their squares and bars with the layout reader's per-polygon fill, which
splits a free polygon of uneven outline into parts and starts each part's
grid at its own origin; two fill shapes of one free polygon can then end up
0.2 to 0.4 um apart, under the kit's filler space (MxFil.b, 0.42 um). This
step finds every pair of Metal1 to Metal5 fill shapes under that space and
removes one shape of the pair (the smaller, or on a tie the one with the
lower corner), repeating until none is left. An array of fill that loses an
element is written as single instances without it.

Usage: fill_space.py INPUT.gds OUTPUT.gds [--threads N]
"""
import argparse
import sys
import time

import klayout.db as db

METALS = {'Metal1': 8, 'Metal2': 10, 'Metal3': 30, 'Metal4': 50, 'Metal5': 67}
FILLER = 22
FILL_CELL_SUFFIX = '_FILL_CELL'
MIN_SPACE = 0.42                         # MxFil.b
PASSES = 5


def fail(message):
    print(f'fill_space: {message}', file=sys.stderr)
    sys.exit(2)


def fill_cells(layout, index):
    """Cells of the top's metal fill on the layer with this index."""
    cells = set()
    for cell in layout.each_cell():
        if cell.name.endswith(FILL_CELL_SUFFIX) and not cell.shapes(index).is_empty():
            cells.add(cell.cell_index())
    return cells


def fill_shapes(layout, top, index, cells):
    """Flat boxes of the fill, each with the instance element that placed it."""
    boxes = {}
    iterator = top.begin_shapes_rec(index)
    iterator.max_depth = 1
    while not iterator.at_end():
        if iterator.cell_index() in cells:
            box = iterator.shape().bbox().transformed(iterator.trans())
            boxes[(box.left, box.bottom, box.right, box.top)] = iterator.cell_index()
        iterator.next()
    return boxes


def close_pairs(boxes, space, threads):
    region = db.Region()
    for key in boxes:
        region.insert(db.Box(*key))
    region.threads = threads
    pairs = []
    for pair in region.space_check(space).each():
        pairs.append(pair)
    return pairs


def owner(boxes, edge):
    """The fill box that has this edge on its outline."""
    found = []
    for key in candidates(boxes, edge):
        box = db.Box(*key)
        if box.contains(edge.p1) and box.contains(edge.p2):
            found.append(key)
    if len(found) != 1:
        fail(f'edge {edge} lies on {len(found)} fill shapes, expected 1')
    return found[0]


def candidates(boxes, edge):
    # Fill shapes are at most a few um across, so a box is looked up by the
    # grid cell of its corners.
    x0, y0 = min(edge.p1.x, edge.p2.x), min(edge.p1.y, edge.p2.y)
    x1, y1 = max(edge.p1.x, edge.p2.x), max(edge.p1.y, edge.p2.y)
    for key in boxes.index.get_near(x0, y0, x1, y1):
        yield key


class Index:
    STEP = 10000

    def __init__(self, keys):
        self.cells = {}
        for key in keys:
            for gx in range(key[0] // self.STEP, key[2] // self.STEP + 1):
                for gy in range(key[1] // self.STEP, key[3] // self.STEP + 1):
                    self.cells.setdefault((gx, gy), []).append(key)

    def get_near(self, x0, y0, x1, y1):
        seen = set()
        for gx in range(x0 // self.STEP, x1 // self.STEP + 1):
            for gy in range(y0 // self.STEP, y1 // self.STEP + 1):
                for key in self.cells.get((gx, gy), ()):
                    if key not in seen:
                        seen.add(key)
                        yield key


class Boxes(dict):
    pass


def area(key):
    return (key[2] - key[0]) * (key[3] - key[1])


def remove(layout, top, removals):
    """Removes the instance elements whose fill boxes are given (by their
    lower left corner and cell)."""
    wanted = {}
    for (x, y), cell_index in removals:
        wanted.setdefault(cell_index, set()).add((x, y))
    removed = 0
    changes = []
    for instance in top.each_inst():
        cell_index = instance.cell_index
        if cell_index not in wanted:
            continue
        array = instance.cell_inst
        origin = layout.cell(cell_index).bbox().p1
        elements = []
        if array.is_regular_array():
            for i in range(array.na):
                for j in range(array.nb):
                    elements.append(array.trans.disp + array.a * i + array.b * j)
        else:
            elements.append(array.trans.disp)
        if array.trans.rot != 0 or array.trans.is_mirror():
            fail(f'fill instance of {layout.cell(cell_index).name} is rotated or mirrored')
        hits = [(e.x + origin.x, e.y + origin.y) in wanted[cell_index] for e in elements]
        if any(hits):
            changes.append((instance, [e for e, hit in zip(elements, hits) if not hit], sum(hits)))
    for instance, keep, count in changes:
        cell_index = instance.cell_index
        instance.delete()
        for displacement in keep:
            top.insert(db.CellInstArray(cell_index, db.Trans(displacement)))
        removed += count
    return removed


def main():
    parser = argparse.ArgumentParser(description='Removes metal fill closer than the filler space to other fill.')
    parser.add_argument('input')
    parser.add_argument('output')
    parser.add_argument('--threads', type=int, default=4)
    arguments = parser.parse_args()
    start = time.time()

    layout = db.Layout()
    layout.read(arguments.input)
    top = layout.top_cell()
    space = int(round(MIN_SPACE / layout.dbu))
    total = 0
    for name, number in METALS.items():
        index = layout.find_layer(number, FILLER)
        if index is None:
            fail(f'no {name} fill layer ({number}/{FILLER}) in {arguments.input}')
        cells = fill_cells(layout, index)
        if not cells:
            fail(f'no {name} fill cells in {arguments.input}')
        layer_removed = 0
        for round_number in range(PASSES + 1):
            boxes = Boxes(fill_shapes(layout, top, index, cells))
            boxes.index = Index(boxes.keys())
            pairs = close_pairs(boxes, space, arguments.threads)
            if not pairs:
                break
            if round_number == PASSES:
                fail(f'{name}: {len(pairs)} fill pairs under {MIN_SPACE} um after {PASSES} passes')
            removals = set()
            taken = set()
            # Pairs are taken by their boxes, and a tie in area goes to the
            # box with the lower corner, so that the choice does not follow
            # the order of the shapes in the stream.
            keyed = set()
            for pair in pairs:
                first, second = owner(boxes, pair.first), owner(boxes, pair.second)
                if first == second:
                    fail(f'{name}: a fill shape under the space to itself at {pair}')
                keyed.add((min(first, second), max(first, second)))
            for first, second in sorted(keyed):
                if first in taken or second in taken:
                    continue
                victim = min((first, second), key=lambda key: (area(key), key))
                taken.add(victim)
                removals.add(((victim[0], victim[1]), boxes[victim]))
            layer_removed += remove(layout, top, removals)
            print(f'{name} pass {round_number + 1}: {len(pairs)} pairs under {MIN_SPACE} um, '
                  f'{len(removals)} fill shapes removed', flush=True)
        print(f'{name}: {layer_removed} fill shapes removed, none left under {MIN_SPACE} um '
              f'({time.time() - start:.0f} s)', flush=True)
        total += layer_removed
    # The stream carries no dates, so that the same inputs give the same file.
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(arguments.output, save_options)
    print(f'written {arguments.output}: {total} fill shapes removed ({time.time() - start:.0f} s)')


if __name__ == '__main__':
    main()
