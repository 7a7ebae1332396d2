#!/usr/bin/env python3
import argparse
import copy
import fnmatch
import json
import os
import sys

import check_floorplan as floorplan


# The final stage leaves each signal port one pin on the top routing layer
# over its pad cell's pad pin (flow/ddt_chip/final_report_pre.tcl), where the
# routed DEF has it on the bond pad. A final DEF, such as that of a release
# 1.1 ECO, is therefore held to the routed checks less the bond pads, and
# each port's one pin must lie on the top routing layer inside the pad cell
# that its net reaches.
def pad_cell_pins(def_path, targets, root, report):
    rule = targets['pins']
    layer = targets['routing']['max_layer']
    pad_cells = rule.get('pad_cells', ['sg13g2_IOPad*'])
    environment = dict(os.environ)
    environment.setdefault('FLOW_HOME', '/opt/orfs/flow')
    environment.setdefault('PDK_ROOT', '/opt/pdk')
    environment['PROJECT_ROOT'] = root
    settings = floorplan.read_settings(os.path.join(root, targets['settings']), environment)
    settings.setdefault('PLATFORM_DIR', os.path.join(settings['FLOW_HOME'], 'platforms', settings['PLATFORM']))
    cells, layers = {}, []
    for path in [floorplan.expand(path, settings, 'targets') for path in targets['lefs']]:
        floorplan.read_lef(path, cells, layers)

    header, sections = floorplan.def_sections(def_path)
    components = floorplan.parse_components(sections['COMPONENTS'], header['dbu'])
    pins = floorplan.parse_pins(sections['PINS'], header['dbu'])
    nets = floorplan.parse_nets(sections['NETS'])
    floorplan.add_special_signal_nets(nets, sections.get('SPECIALNETS', []))

    signal_pins = {name: pin for name, pin in pins.items() if pin['use'] not in ('POWER', 'GROUND')}
    off = []
    for name, pin in signal_pins.items():
        connections = nets.get(pin['net'] or name, {'connections': []})['connections']
        boxes = [floorplan.placed_box(components[instance], cells[components[instance]['master']])
                 for instance, _ in connections if instance in components
                 and any(fnmatch.fnmatch(components[instance]['master'], pattern) for pattern in pad_cells)]
        inside = len(boxes) == 1 and all(boxes[0][0] <= x <= boxes[0][2] and boxes[0][1] <= y <= boxes[0][3]
                                         for x, y in pin['ports'])
        if not inside or len(pin['ports']) != 1 or pin['layers'] != [layer]:
            off.append(name)
    report.result(not off, 'pins on pad cells',
                  f'{len(signal_pins) - len(off)} of {len(signal_pins)} signal pins have one pin on {layer} '
                  f'over their pad cell' + (f', not {off[0]}' if off else ''))


def main():
    parser = argparse.ArgumentParser(description='Floorplan and scan checks of a final DEF.')
    parser.add_argument('targets')
    parser.add_argument('def_file')
    parser.add_argument('--root', default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    arguments = parser.parse_args()
    try:
        with open(arguments.targets) as stream:
            targets = json.load(stream)
        routed = copy.deepcopy(targets)
        bond_pads = routed['pins'].pop('bond_pads', None)
        report = floorplan.check(arguments.def_file, routed, arguments.root, 'routed')
        if bond_pads is not None:
            pad_cell_pins(arguments.def_file, targets, arguments.root, report)
    except (floorplan.CheckError, OSError, KeyError, ValueError, IndexError) as error:
        print(f'FAIL check: {type(error).__name__}: {error}')
        return 2
    print(f'{"FAILED" if report.failed else "PASSED"}: {report.failed} checks failed')
    return 1 if report.failed else 0


if __name__ == '__main__':
    sys.exit(main())
