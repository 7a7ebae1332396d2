import argparse
import collections
import os
import sys
import tempfile

import klayout.db as db

from check_cells import NON_DRAWN, differing_layers


def fail(message):
    print(f'merge: {message}', file=sys.stderr)
    sys.exit(2)


def read_def(layout, path, options):
    # The reader only warns when a macro is missing from the LEF files, and
    # places a stand-in of no size, whose mirrored copies then land off
    # their sites. Its messages are caught, so that such a warning fails.
    sys.stdout.flush()
    saved = os.dup(1)
    with tempfile.TemporaryFile() as log:
        os.dup2(log.fileno(), 1)
        try:
            layout.read(path, options)
        finally:
            os.dup2(saved, 1)
            os.close(saved)
        log.seek(0)
        messages = log.read().decode(errors='replace')
    print(messages, end='')
    missing = [line for line in messages.splitlines() if 'not found in LEF' in line]
    if missing:
        fail(f'{len(missing)} macros without LEF, first: {missing[0]}')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--tech', required=True, help='KLayout technology file of the flow')
    parser.add_argument('--layer-map', default='')
    parser.add_argument('--top', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('streams', nargs='+', help='GDS files, the first definition of a name wins')
    args = parser.parse_args()

    # ROUTED TOP
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    if args.layer_map:
        options.lefdef_config.map_file = args.layer_map
    layout = db.Layout()
    read_def(layout, args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        fail(f'no cell {args.top} in {args.def_file}')

    # Macro cells hold only their LEF abstract after the DEF is read. They
    # are emptied and marked as ghost cells, which a later stream always
    # fills, while every other name keeps its first definition.
    source = {}
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith('VIA_') or cell.name.endswith('_DEF_FILL'):
            source[cell.name] = 'DEF'
            continue
        cell.clear()
        cell.ghost_cell = True

    # STREAMS
    # A later version of a name is dropped where it equals the first on
    # every drawn layer. One that differs keeps its own definition under
    # the name with its stream's name added, and so do the cells above it.
    dropped = collections.defaultdict(list)
    renamed = {}
    read_options = db.LoadLayoutOptions()
    read_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in args.streams:
        stream = db.Layout()
        stream.read(path)
        suffix = os.path.splitext(os.path.basename(path))[0]
        changes = {}
        for cell in stream.each_cell():
            if cell.is_ghost_cell():
                continue
            existing = layout.cell(cell.name)
            if existing is None or existing.is_ghost_cell():
                source.setdefault(cell.name, path)
                continue
            different = differing_layers(layout, existing, stream, cell, as_sets=True)
            if any(key not in NON_DRAWN for key in different):
                changes[cell.name] = f'{cell.name}_{suffix}'
            else:
                dropped[cell.name].append(path)
        if not changes:
            layout.read(path, read_options)
            continue
        for name, new_name in changes.items():
            if layout.cell(new_name) is not None or stream.cell(new_name) is not None:
                fail(f'cannot rename {name} of {path}: {new_name} exists')
            stream.cell(name).name = new_name
            renamed[new_name] = (name, path)
            source[new_name] = path
        with tempfile.TemporaryDirectory() as folder:
            copy = os.path.join(folder, 'renamed.gds')
            stream.write(copy)
            layout.read(copy, read_options)

    # UNUSED CELLS
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # MISSING CELLS
    # The kit's memories hold some empty cells of their own, which are kept
    # as they are. A cell that no stream defines stays a ghost cell.
    missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
    for name in missing:
        print(f'error: cell {name} has no layout in any stream')

    # REPORT
    used = set(cell.name for cell in layout.each_cell())
    classes = collections.Counter()
    for name, paths in sorted(dropped.items()):
        if name not in used:
            continue
        classes[(source[name], tuple(paths))] += 1
    print(f'cells: {layout.cells()}')
    print(f'names defined in more than one source: {sum(classes.values()) + len(used & set(renamed))}')
    for (kept, paths), count in sorted(classes.items()):
        print(f'  {count} kept from {kept}, dropped from {" ".join(paths)}')
    for new_name, (name, path) in sorted(renamed.items()):
        if new_name in used:
            print(f'  {name} of {path} differs on a drawn layer, kept as {new_name}')
    if missing:
        fail(f'{len(missing)} cells without layout')

    # The stream carries no dates, so that the same inputs give the same file.
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(args.out, save_options)


if __name__ == '__main__':
    main()
