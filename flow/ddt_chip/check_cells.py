import argparse
import collections
import mmap
import os
import sys

import klayout.db as db

# Layers that no deck of the kit reads: the cell outline on prBoundary
# (189/4), and the same outline on 235/4, which is not in the kit's layer
# table and which some of the kit's memories carry instead. Versions of a
# cell that differ only there are the same cell to DRC and LVS, so such a
# difference is only listed.
NON_DRAWN = {(189, 4), (235, 4)}

ENDLIB, BGNSTR, STRNAME = 0x04, 0x05, 0x06


def fail(message):
    print(f'check: {message}', file=sys.stderr)
    sys.exit(2)


def structure_names(path):
    counts = collections.Counter()
    with open(path, 'rb') as stream, mmap.mmap(stream.fileno(), 0, access=mmap.ACCESS_READ) as data:
        position = 0
        size = len(data)
        expect_name = False
        while position + 4 <= size:
            length = int.from_bytes(data[position:position + 2], 'big')
            record = data[position + 2]
            if length < 4:
                break
            if record == BGNSTR:
                expect_name = True
            elif record == STRNAME and expect_name:
                counts[data[position + 4:position + length].rstrip(b'\0').decode()] += 1
                expect_name = False
            elif record == ENDLIB:
                break
            position += length
    return counts


def layer_keys(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def own_layers(layout, cell):
    layers = {}
    for key, index in layer_keys(layout).items():
        shapes = cell.shapes(index)
        if shapes.size():
            texts = sorted((shape.text_string, shape.text_pos.x, shape.text_pos.y) for shape in shapes.each(db.Shapes.STexts))
            layers[key] = (shapes.size(), db.Region(shapes), texts)
    return layers


# Own shapes are counted too, since a cell read twice has the same area.
def same_own(layout_a, cell_a, layout_b, cell_b, base_name):
    layers_a = own_layers(layout_a, cell_a)
    layers_b = own_layers(layout_b, cell_b)
    if set(layers_a) != set(layers_b):
        return False
    for key, (count, region, texts) in layers_a.items():
        other_count, other_region, other_texts = layers_b[key]
        if count != other_count or texts != other_texts or not (region ^ other_region).is_empty():
            return False
    placement = lambda instance: (str(instance.cplx_trans), str(instance.a), str(instance.b), instance.na, instance.nb)
    instances_a = sorted((base_name(instance.cell.name), *placement(instance)) for instance in cell_a.each_inst())
    instances_b = sorted((instance.cell.name, *placement(instance)) for instance in cell_b.each_inst())
    return instances_a == instances_b


def drawn_difference(layout_a, cell_a, layout_b, cell_b):
    return [key for key in differing_layers(layout_a, cell_a, layout_b, cell_b, as_sets=True) if key not in NON_DRAWN]


def layer_list(keys):
    return ' '.join(f'{layer}/{datatype}' for layer, datatype in keys)


def duplicate_shapes(layout, cell):
    total = 0
    for index in layout.layer_indexes():
        seen = set()
        for shape in cell.shapes(index).each():
            key = str(shape)
            if key in seen:
                total += 1
            seen.add(key)
    return total


def flat(layout, cell, index):
    if index is None:
        return db.Region(), []
    region = db.Region(cell.begin_shapes_rec(index))
    texts = sorted((text.string, text.x, text.y) for text in db.Texts(cell.begin_shapes_rec(index)).each())
    return region, texts


def differing_layers(layout_a, cell_a, layout_b, cell_b, as_sets):
    keys_a = layer_keys(layout_a)
    keys_b = layer_keys(layout_b)
    different = []
    for key in sorted(set(keys_a) | set(keys_b)):
        region_a, texts_a = flat(layout_a, cell_a, keys_a.get(key))
        region_b, texts_b = flat(layout_b, cell_b, keys_b.get(key))
        if as_sets:
            texts_a, texts_b = sorted(set(texts_a)), sorted(set(texts_b))
        if not (region_a ^ region_b).is_empty() or texts_a != texts_b:
            different.append(key)
    return different


def read_sources(arguments):
    sources = []
    if arguments.def_file:
        tech = db.Technology()
        tech.load(arguments.tech)
        options = tech.load_layout_options
        if arguments.layer_map:
            options.lefdef_config.map_file = arguments.layer_map
        layout = db.Layout()
        layout.read(arguments.def_file, options)
        names = [cell.name for cell in layout.each_cell()
                 if cell.name != arguments.top and (cell.name.startswith('VIA_') or cell.name.endswith('_DEF_FILL'))]
        sources.append(('DEF', layout, names))
    for path in arguments.streams:
        layout = db.Layout()
        layout.read(path)
        sources.append((path, layout, [cell.name for cell in layout.each_cell() if not cell.is_ghost_cell()]))
    return sources


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('gds')
    parser.add_argument('streams', nargs='+')
    parser.add_argument('--def', dest='def_file', default='')
    parser.add_argument('--tech', default='')
    parser.add_argument('--layer-map', default='')
    parser.add_argument('--top', required=True)
    arguments = parser.parse_args()
    for path in [arguments.gds, *arguments.streams, *([arguments.def_file, arguments.tech] if arguments.def_file else [])]:
        if not os.path.isfile(path):
            fail(f'missing {path}')
    errors = []
    notes = []

    # ONE STRUCTURE PER NAME
    names = structure_names(arguments.gds)
    if not names:
        fail(f'no structures read from {arguments.gds}')
    repeated = [f'{name} ({count} times)' for name, count in sorted(names.items()) if count > 1]
    if repeated:
        print(f'error: structures defined more than once: {" ".join(repeated)}')
        print('FAIL: the stream defines a name more than once')
        sys.exit(1)

    layout = db.Layout()
    layout.read(arguments.gds)
    if layout.cell(arguments.top) is None:
        fail(f'no cell {arguments.top} in {arguments.gds}')
    if layout.cells() != len(names):
        errors.append(f'{len(names)} structure names but {layout.cells()} cells read')

    # VERSIONS OF EACH NAME
    versions = collections.defaultdict(list)
    for label, source, cell_names in read_sources(arguments):
        for name in cell_names:
            versions[name].append((label, source, source.cell(name)))

    # A version kept under another name carries a suffix after an underscore.
    def base_name(name):
        if name in versions:
            return name
        stems = [stem for stem in versions if name.startswith(stem + '_')]
        return max(stems, key=len) if stems else name

    shared = 0
    classes = collections.Counter()
    for cell in layout.each_cell():
        if cell.name == arguments.top or cell.name not in versions:
            continue
        if len(versions[cell.name]) == 1:
            label, source, version = versions[cell.name][0]
            if not same_own(layout, cell, source, version, base_name):
                errors.append(f'{cell.name}: differs from its only source {label}')
            continue

        # KEPT VERSION
        # Its children may come from another stream and differ from its
        # own stream's on the layers that are not drawn.
        shared += 1
        kept = None
        for version in versions[cell.name]:
            if same_own(layout, cell, version[1], version[2], base_name) \
                    and not drawn_difference(layout, cell, version[1], version[2]):
                kept = version
                break
        if kept is None:
            errors.append(f'{cell.name}: equal to none of its {len(versions[cell.name])} sources')
            continue

        # DROPPED VERSIONS
        # A version that differs on a drawn layer must stand in the stream
        # as a cell of its own.
        kept_repeated = duplicate_shapes(layout, cell)
        outcome = []
        for label, source, version in versions[cell.name]:
            if version is kept[2]:
                continue
            drawn = drawn_difference(layout, cell, source, version)
            if drawn:
                copies = [other.name for other in layout.each_cell()
                          if other.name != cell.name and base_name(other.name) == cell.name
                          and same_own(layout, other, source, version, base_name)
                          and not drawn_difference(layout, other, source, version)]
                if copies:
                    notes.append(f'{cell.name}: version from {label} differs on {layer_list(drawn)}, kept as {copies[0]}')
                    outcome.append(f'{label} (kept apart)')
                else:
                    errors.append(f'{cell.name}: version from {label} differs on {layer_list(drawn)}')
                    outcome.append(f'{label} (differs)')
                continue
            outcome.append(label)
            different = differing_layers(layout, cell, source, version, as_sets=True)
            if different:
                notes.append(f'{cell.name}: version from {label} differs only on {layer_list(different)}')
            repeated = duplicate_shapes(source, version)
            if repeated > kept_repeated:
                notes.append(f'{cell.name}: version from {label} repeats {repeated - kept_repeated} more shapes')
        classes[(kept[0], tuple(outcome))] += 1

    # REPORT
    print(f'{arguments.gds}: {len(names)} structures, {layout.cells()} cells')
    print(f'names from more than one source: {shared}')
    for (kept, dropped), count in sorted(classes.items()):
        print(f'  {count} kept from {kept}, others from {" ".join(dropped)}')
    for note in notes:
        print(f'note: {note}')
    for error in errors:
        print(f'error: {error}')
    if errors:
        print(f'FAIL: {len(errors)} errors')
        sys.exit(1)
    print('PASS: one definition per name, and every dropped version equal on the drawn layers')


if __name__ == '__main__':
    main()
