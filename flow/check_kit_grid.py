import argparse
import sys

import klayout.db as db

# Every shape and every placement of a layout must sit on the kit's 5 nm
# drawing grid, except inside the kit's own memory and I/O layouts, which
# are taken as drawn. This check finds every cell that holds off-grid
# geometry and fails unless the kit's GDS files hold a cell of that name
# with the same geometry.

GRID = 5                                 # database units of 1 nm


def off_grid(box):
    return any(value % GRID for value in (box.left, box.bottom, box.right, box.top))


def flattened(layout, cell):
    layers = {}
    for index in layout.layer_indexes():
        region = db.Region(cell.begin_shapes_rec(index))
        if not region.is_empty():
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)] = region.merged()
    return layers


def same_as_kit(layout, cell, versions):
    # The GDS merge adds cells of one name from several files together, so
    # the cell must equal the union of the kit's versions of that name.
    union = {}
    for library, kit_cell in versions:
        for key, region in flattened(library, kit_cell).items():
            union[key] = (union[key] + region).merged() if key in union else region
    drawn = flattened(layout, cell)
    if set(drawn) != set(union):
        return False
    return all((drawn[key] ^ union[key]).is_empty() for key in drawn)


def main():
    parser = argparse.ArgumentParser(description='Off-grid geometry only inside the kit\'s own cells.')
    parser.add_argument('gds')
    parser.add_argument('kit_gds', nargs='+', help='the kit\'s GDS files of memories and pads')
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    if layout.dbu != 0.001:
        print(f'FAIL database unit {layout.dbu} um, 0.001 expected')
        return 1

    kit = {}
    for path in arguments.kit_gds:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            kit.setdefault(cell.name, []).append((library, cell))
    if not kit:
        print('FAIL no cells in the kit\'s GDS files')
        return 1

    failures = []
    kit_cells = 0
    kit_off_grid = 0
    for cell in layout.each_cell():
        shapes_off = 0
        for index in layout.layer_indexes():
            for shape in cell.shapes(index).each():
                if not shape.is_text() and off_grid(shape.bbox()):
                    shapes_off += 1
        placements_off = sum(1 for instance in cell.each_inst()
                             if instance.cplx_trans.disp.x % GRID or instance.cplx_trans.disp.y % GRID)
        if not shapes_off and not placements_off:
            continue
        if cell.name not in kit:
            failures.append(f'{cell.name}: {shapes_off} shapes and {placements_off} placements off the grid')
            continue
        if not same_as_kit(layout, cell, kit[cell.name]):
            failures.append(f'{cell.name}: off the grid and not the same as the kit\'s cell of that name')
            continue
        kit_cells += 1
        kit_off_grid += shapes_off + placements_off

    # The memories themselves must be placed on the grid wherever they stand.
    memory_names = {name for name in kit if name.startswith('RM_IHPSG13_')}
    for cell in layout.each_cell():
        if cell.name in kit:
            continue
        for instance in cell.each_inst():
            name = layout.cell(instance.cell_index).name
            if name in memory_names and (instance.cplx_trans.disp.x % GRID or instance.cplx_trans.disp.y % GRID):
                failures.append(f'{name} placed off the grid in {cell.name}')

    for failure in failures:
        print(f'FAIL {failure}')
    print(f'{kit_cells} of the kit\'s cells hold {kit_off_grid} off-grid shapes or placements, '
          f'each equal to the kit\'s cell of its name')
    print('PASS kit grid' if not failures else f'FAILED: {len(failures)} cells')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
