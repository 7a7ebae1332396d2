import argparse
import sys
import time

import klayout.db as db

# LAYERS (GDS layer, datatype)
ACTIV, GATPOLY, CONT, NSD, PSD = (1, 0), (5, 0), (6, 0), (7, 0), (14, 0)
NSD_BLOCK, TRANS, SALBLOCK, NWELL, NBULAY = (7, 21), (26, 0), (28, 0), (31, 0), (32, 0)
THICKGATEOX, PWELL_BLOCK, EDGESEAL, NOMETFILLER = (44, 0), (46, 21), (39, 0), (160, 0)
METALS = {'Metal1': 8, 'Metal2': 10, 'Metal3': 30, 'Metal4': 50, 'Metal5': 67}
DRAWING, PIN, FILLER, NOFILL, SLIT = 0, 2, 22, 23, 24

# FILL PATTERNS (um)
# Activ and GatPoly fill share one cell, a 4.0 um Activ square over a
# 4.2 x 3.0 um GatPoly bar, so that the two never cross and no device is
# formed outside the netlist's cells. Only the space between cells takes
# them, which is little of the die, so they are packed near the kit's
# limits: Activ:filler 1 to 5 wide, 0.42 apart; GatPoly:filler 0.7 to 5
# wide, 0.8 apart; 1.1 between the two.
ACTIV_BOX = (0.0, 0.0, 4.0, 4.0)
POLY_BOX = (0.0, 5.1, 4.2, 8.1)
DEVICE_STEP = (5.0, 9.2)
DEVICE_SPACE = 1.1
DEVICE_SMALL = 2.0                       # Activ alone, in what is left
DEVICE_SMALL_STEP = 3.0

# Metal fill starts with large squares, then bars of 5 x 1 um along the
# layer's direction between the routes, then 1 um squares, each at least the
# kit's filler space (MFil.b, 0.42 um) from the others. Near the pad ring the
# large squares are the kit filler's own (3.5 um at 1.5 um on Metal1, 4.0 um
# at 2.0 um above), since the pads' rails already cover much of Metal3 to
# Metal5 there. Metal2 everywhere, and Metal3 and Metal4 in the inner core,
# take 4.0 um squares at 1.0 um, since the partitions' own GDS has no fill
# and they are most of the die.
METAL_LARGE = {'Metal1': (3.5, 1.5), 'Metal2': (4.0, 1.0), 'Metal3': (4.0, 2.0), 'Metal4': (4.0, 2.0),
               'Metal5': (4.0, 2.0)}
METAL_INNER = {'Metal1': (3.5, 1.5), 'Metal2': (4.0, 1.0), 'Metal3': (4.0, 1.0), 'Metal4': (4.0, 1.0),
               'Metal5': (4.0, 2.0)}
INNER_MARGIN = 300.0                     # inner core: the core less this margin
METAL_HORIZONTAL = {'Metal1': True, 'Metal2': False, 'Metal3': True, 'Metal4': False, 'Metal5': True}
BAR = (5.0, 1.0)
FILL_SPACE = 0.45
# Metal3 to Metal5 of the pad cells are their supply rails, near fully
# covered, so those layers are filled inside the core only, to keep the
# corner windows under the 75% coverage limit.
CORE_ONLY = ('Metal3', 'Metal4', 'Metal5')
# Metal2 is also filled inside the pad cells, corners and I/O fillers, which
# use little of it: without them the die's Metal2 stayed at 32.6% against
# the kit's 35% minimum (M2.j). Bond pads and memories keep it out.
OVER_PADS = ('Metal2',)

# KEEP-OUTS (um)
METAL_SPACE = 0.43                       # MFil.c 0.42, with a grid step to spare
TRANS_SPACE = 1.0                        # MFil.d, AFil.e
DEVICE_LAYER_SPACE = 1.5                 # AFil.c, AFil.d, GFil.d, GFil.e at 1.1, AFil.i at 1.5
CELL_SPACE = 1.2                         # device fill to a cell's outline
SEAL_SPACE = 6.0                         # Seal.b: 4.9 from the seal ring's structures
PAD_SPACE = 10.0                         # metal fill to the bond pads and the pad cells
TILE = 200.0
BORDER = 8.0


def fail(message):
    print(f'fill: {message}', file=sys.stderr)
    sys.exit(2)


def layer(layout, spec):
    return layout.layer(spec[0], spec[1])


def fill_cell(layout, name, boxes):
    cell = layout.create_cell(name)
    for spec, box in boxes:
        cell.shapes(layer(layout, spec)).insert(db.DBox(*box))
    return cell


def tiled(layout, top, inputs, regions, script, threads, near=None, outputs=('out',)):
    """Runs a region script over the die in tiles; inputs are GDS layers
    read through the hierarchy (only near a region, if one is given),
    regions are flat regions given as they are."""
    processor = db.TilingProcessor()
    processor.tile_size(TILE, TILE)
    processor.tile_border(BORDER, BORDER)
    processor.threads = threads
    processor.dbu = layout.dbu
    for name, specs in inputs.items():
        for index, spec in enumerate(specs):
            shapes = top.begin_shapes_rec(layer(layout, spec))
            if near is not None:
                shapes.region = near
            processor.input(f'{name}{index}', shapes)
    for name, region in regions.items():
        processor.input(name, region)
    results = [db.Region() for name in outputs]
    for name, result in zip(outputs, results):
        processor.output(name, result)
    joins = []
    for name, specs in inputs.items():
        terms = ' + '.join(f'{name}{index}' for index in range(len(specs)))
        joins.append(f'var {name} = ({terms});')
    processor.queue(' '.join(joins) + ' ' + script)
    processor.execute('fill keep-outs')
    # Kept in tile pieces, which the fill steps take one at a time. The
    # threads hand the pieces back in the order that they finish, and the
    # fill follows that order, so the pieces are sorted to make the stream
    # repeat.
    ordered = []
    for result in results:
        pieces = sorted(result.each(), key=lambda polygon: (polygon.bbox().left, polygon.bbox().bottom,
                                                            polygon.bbox().right, polygon.bbox().top,
                                                            polygon.to_s()))
        region = db.Region()
        for polygon in pieces:
            region.insert(polygon)
        region.merged_semantics = False
        ordered.append(region)
    return ordered[0] if len(ordered) == 1 else ordered


def main():
    parser = argparse.ArgumentParser(description='Activ, GatPoly and Metal1 to Metal5 fill of the chip top.')
    parser.add_argument('input')
    parser.add_argument('output')
    parser.add_argument('--threads', type=int, default=4)
    arguments = parser.parse_args()
    start = time.time()

    layout = db.Layout()
    layout.read(arguments.input)
    top = layout.top_cell()
    dbu = layout.dbu
    um = lambda value: int(round(value / dbu))

    # FRAME
    # Fill stays inside the seal ring, clear of its structures.
    seal = db.Region(top.begin_shapes_rec(layer(layout, EDGESEAL))).merged()
    if seal.is_empty():
        fail('no seal ring (EdgeSeal) in the top cell')
    frame = seal.holes().merged().sized(-um(SEAL_SPACE))
    if frame.is_empty():
        fail('the seal ring encloses no area')

    # CELL OUTLINES
    # Every placed cell keeps device fill out. Pads, corners, I/O fillers,
    # bond pads and memories keep metal fill out too; the partitions and
    # the standard cells take metal fill between their own shapes.
    cells = db.Region()
    pads = db.Region()
    blocks = db.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.upper().startswith('VIA') or name.startswith('sealring') or name.endswith('FILL_CELL'):
            continue
        cells.insert(instance.bbox())
        if name.startswith(('sg13g2_IOPad', 'sg13g2_Filler', 'sg13g2_Corner', 'bondpad', 'RM_IHPSG13')):
            pads.insert(instance.bbox())
        if name.startswith(('bondpad', 'RM_IHPSG13')):
            blocks.insert(instance.bbox())
    if cells.is_empty():
        fail('no placed cells in the top cell')
    cells.merge()
    pads.merge()
    device_frame = frame - cells.sized(um(CELL_SPACE))
    metal_frame = frame - pads.sized(um(PAD_SPACE))
    pad_frame = frame - blocks.merged().sized(um(PAD_SPACE))
    print(f'frame {frame.area() * dbu * dbu / 1e6:.3f} mm2, free of cells {device_frame.area() * dbu * dbu / 1e6:.3f} mm2',
          flush=True)

    # ACTIV AND GATPOLY
    device_layers = [ACTIV, (1, 20), GATPOLY, CONT, NSD, PSD, NSD_BLOCK, SALBLOCK, NWELL, NBULAY, THICKGATEOX,
                     PWELL_BLOCK, (1, NOFILL), (5, NOFILL), (1, FILLER), (5, FILLER)]
    device_free = tiled(layout, top, {'device': device_layers, 'trans': [TRANS]}, {'frame': device_frame},
                        f'_output(out, (_tile & frame) - device.sized({um(DEVICE_LAYER_SPACE)}) '
                        f'- trans.sized({um(DEVICE_LAYER_SPACE)}));', arguments.threads,
                        near=device_frame.sized(um(BORDER)))
    # The device fill region is small, so its tile pieces are joined.
    device_free.merged_semantics = True
    device_free.merge()
    device = fill_cell(layout, 'ActGatP_FILL_CELL', [((1, FILLER), ACTIV_BOX), ((5, FILLER), POLY_BOX)])
    small = fill_cell(layout, 'Act_S_FILL_CELL', [((1, FILLER), (0, 0, DEVICE_SMALL, DEVICE_SMALL))])
    left = db.Region()
    untouched = db.Region()
    box = db.Box(0, 0, um(POLY_BOX[2]), um(POLY_BOX[3]))
    top.fill_region(device_free, device.cell_index(), box, db.Vector(um(DEVICE_STEP[0]), 0),
                    db.Vector(0, um(DEVICE_STEP[1])), None, left,
                    db.Vector(um(DEVICE_SPACE), um(DEVICE_SPACE)), untouched)
    top.fill_region(left + untouched, small.cell_index(), db.Box(0, 0, um(DEVICE_SMALL), um(DEVICE_SMALL)),
                    db.Vector(um(DEVICE_SMALL_STEP), 0), db.Vector(0, um(DEVICE_SMALL_STEP)), None,
                    None, db.Vector(0, 0), None)
    print(f'Activ and GatPoly done ({time.time() - start:.0f} s)', flush=True)

    # METAL1 TO METAL5
    core = db.Region()
    for instance in top.each_inst():
        if instance.cell.name.startswith(('sg13g2_IOPad', 'sg13g2_Filler', 'sg13g2_Corner')):
            core.insert(instance.bbox())
    core = (db.Region(core.bbox()) - core.sized(um(PAD_SPACE))).merged()
    core = db.Region([polygon for polygon in core.each() if polygon.bbox().contains(frame.bbox().center())])
    if core.is_empty():
        fail('cannot find the core inside the pad ring')
    inner = core.sized(-um(INNER_MARGIN))
    for name, number in METALS.items():
        metal = [(number, DRAWING), (number, PIN), (number, FILLER)]
        blocked = [(number, NOFILL), (number, SLIT), NOMETFILLER]
        area = metal_frame & core if name in CORE_ONLY else pad_frame if name in OVER_PADS else metal_frame
        # Each fill step keeps its space only to the fill of the same
        # polygon, so the tile pieces stop short of the tile edges, and the
        # inner and outer parts of each other, by half the filler space.
        half = um(FILL_SPACE / 2)
        keep = f'metal.sized({um(METAL_SPACE)}) + blocked + trans.sized({um(TRANS_SPACE)})'
        parts = tiled(layout, top, {'metal': metal, 'blocked': blocked, 'trans': [TRANS]},
                      {'frame': area, 'inner': inner},
                      f'var free = (_tile.sized({-half}) & frame) - ({keep}); '
                      f'_output(out_inner, free & inner.sized({-half})); '
                      f'_output(out_outer, free - inner.sized({half}));',
                      arguments.threads, outputs=('out_inner', 'out_outer'))
        short = name.replace('Metal', 'Met')
        bar = BAR if METAL_HORIZONTAL[name] else (BAR[1], BAR[0])
        for part, free, (large, large_space) in (('I', parts[0], METAL_INNER[name]),
                                                 ('O', parts[1], METAL_LARGE[name])):
            steps = [(f'{short}_L{part}_FILL_CELL', (large, large), large_space),
                     (f'{short}_B{part}_FILL_CELL', bar, FILL_SPACE),
                     (f'{short}_S{part}_FILL_CELL', (1.0, 1.0), FILL_SPACE)]
            for index, (cell_name, (width, height), space) in enumerate(steps):
                cell = fill_cell(layout, cell_name, [((number, FILLER), (0, 0, width, height))])
                last = index == len(steps) - 1
                left = None if last else db.Region()
                untouched = None if last else db.Region()
                top.fill_region(free, cell.cell_index(), db.Box(0, 0, um(width), um(height)),
                                db.Vector(um(width + space), 0), db.Vector(0, um(height + space)), None,
                                left, db.Vector(um(FILL_SPACE), um(FILL_SPACE)), untouched)
                if not last:
                    free = left + untouched
                    free.merged_semantics = False
        print(f'{name} done ({time.time() - start:.0f} s)', flush=True)

    # The stream carries no dates, so that the same inputs give the same file.
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(arguments.output, save_options)
    print(f'written {arguments.output} ({time.time() - start:.0f} s)')


if __name__ == '__main__':
    main()
