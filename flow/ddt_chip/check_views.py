#!/usr/bin/env python3
"""Checks that a folder holds a whole set of the partition's views: the
abstract and the three timing models with the same pins, and, where there is
one, a GDS whose top cell is the partition."""
import re
import sys
from pathlib import Path

CELL = 'ddt_corr'
CORNERS = ('slow', 'typ', 'fast')


def lef_pins(path):
    text = path.read_text()
    if not re.search(rf'^MACRO {CELL}\b', text, re.M):
        sys.exit(f'{path}: no MACRO {CELL}')
    size = re.search(r'SIZE (\S+) BY (\S+) ;', text)
    if not size:
        sys.exit(f'{path}: no SIZE')
    return set(re.findall(r'^\s*PIN (\S+)', text, re.M)), (float(size.group(1)), float(size.group(2)))


def lib_pins(path):
    text = path.read_text()
    if not re.search(rf'cell\s*\(\s*"?{CELL}"?\s*\)', text):
        sys.exit(f'{path}: no cell {CELL}')
    pins = set(re.findall(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)', text))
    # Bus members appear as pin("name[i]") inside their bus group, or only as a bus.
    for bus in re.findall(r'\bbus\s*\(\s*"?([^")\s]+)"?\s*\)', text):
        if not any(pin.startswith(bus + '[') for pin in pins):
            pins.add(bus + '[*]')
    if 'max_clock_tree_path' not in text:
        sys.exit(f'{path}: no clock tree latency of the partition')
    return pins


def main():
    folder = Path(sys.argv[1])
    lef, size = lef_pins(folder / f'{CELL}.lef')
    lef_signals = {pin for pin in lef if pin not in ('VDD', 'VSS')}
    for corner in CORNERS:
        pins = lib_pins(folder / f'{CELL}_{corner}.lib')
        signals = {pin for pin in pins if pin not in ('VDD', 'VSS')}
        if signals != lef_signals:
            missing = sorted(lef_signals - signals)[:5]
            extra = sorted(signals - lef_signals)[:5]
            sys.exit(f'{corner} model and abstract differ: missing {missing}, extra {extra}')
    gds = folder / f'{CELL}.gds'
    note = 'no GDS'
    if gds.exists():
        import klayout.db
        layout = klayout.db.Layout()
        layout.read(str(gds))
        tops = [cell.name for cell in layout.top_cells()]
        if CELL not in tops:
            sys.exit(f'{gds}: top cells {tops}, not {CELL}')
        box = layout.cell(CELL).dbbox()
        note = f'GDS {box.width():.2f} x {box.height():.2f} um'
    print(f'{folder}: {CELL} {size[0]} x {size[1]} um, {len(lef_signals)} signal pins in the abstract '
          f'and the {", ".join(CORNERS)} models, {note}')


if __name__ == '__main__':
    main()
