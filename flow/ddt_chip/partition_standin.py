#!/usr/bin/env python3
import argparse
import re
import sys

# STAND-IN TIMING
# Every port is timed by its budget in the partition budgets note, so the
# top meets exactly its share at the slow corner. The fast view gives every
# output the clock-to-output of a bare register, which judges hold at the
# top pessimistically. Figures that rest on these views are estimates.
PERIOD = 7.82
SETUP_UNCERTAINTY = 0.25
HOLD_UNCERTAINTY = 0.05

# Budgets in ns: (max, min) from the clock edge named.
INPUT_BUDGETS = [('eng_en', 1.50, 0.20, 'rise'), ('scan_in', 2.00, 0.20, 'fall')]
DEFAULT_INPUT = (4.70, 0.20, 'rise')
OUTPUT_BUDGET = 4.70
FAST_CLOCK_TO_OUTPUT = 0.23
CORNERS = {
    'slow': {'voltage': 1.08, 'temperature': 125.0, 'scale': 1.0},
    'typ': {'voltage': 1.20, 'temperature': 25.0, 'scale': 0.6},
    'fast': {'voltage': 1.32, 'temperature': -40.0, 'scale': 0.45},
}


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    dbu = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [int(value) / dbu for value in
           re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text).groups()]
    design = re.search(r'^DESIGN (\S+)', text, re.M).group(1)
    section = re.search(r'^PINS \d+ ;(.*?)^END PINS', text, re.S | re.M).group(1)
    pins = []
    for entry in section.split(';'):
        head = re.search(r'-\s+(\S+)\s+\+ NET \S+', entry)
        if not head:
            continue
        direction = re.search(r'DIRECTION (\S+)', entry).group(1)
        use = re.search(r'USE (\S+)', entry).group(1)
        shapes = []
        for port in entry.split('+ PORT')[1:]:
            at = re.search(r'(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', port)
            if at.group(3) != 'N':
                sys.exit(f'pin {head.group(1)} is placed {at.group(3)}; only N is read')
            x, y = int(at.group(1)), int(at.group(2))
            for layer, *box in re.findall(r'LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', port):
                x0, y0, x1, y1 = (int(value) for value in box)
                shapes.append((layer, (x + x0) / dbu, (y + y0) / dbu, (x + x1) / dbu, (y + y1) / dbu))
        pins.append({'name': head.group(1), 'direction': direction, 'use': use, 'shapes': shapes})
    return design, die, pins


def write_lef(path, design, die, pins):
    width, height = die[2] - die[0], die[3] - die[1]
    lines = ['VERSION 5.8 ;', 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', '',
             f'MACRO {design}', '  CLASS BLOCK ;', '  ORIGIN 0 0 ;', f'  FOREIGN {design} 0 0 ;',
             f'  SIZE {width:.3f} BY {height:.3f} ;', '  SYMMETRY X Y ;']
    for pin in pins:
        lines += [f'  PIN {pin["name"]}', f'    DIRECTION {pin["direction"]} ;', f'    USE {pin["use"]} ;', '    PORT']
        layer = None
        for shape_layer, x0, y0, x1, y1 in pin['shapes']:
            if shape_layer != layer:
                lines.append(f'      LAYER {shape_layer} ;')
                layer = shape_layer
            lines.append(f'        RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;')
        lines += ['    END', f'  END {pin["name"]}']
    lines.append('  OBS')
    for layer in ('Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5'):
        lines += [f'    LAYER {layer} ;', f'      RECT 0.000 0.000 {width:.3f} {height:.3f} ;']
    lines += ['  END', f'END {design}', '', 'END LIBRARY', '']
    with open(path, 'w') as stream:
        stream.write('\n'.join(lines))


def buses(pins):
    ports = {}
    for pin in pins:
        if pin['use'] != 'SIGNAL':
            continue
        match = re.fullmatch(r'(.+)\[(\d+)\]', pin['name'])
        name, bit = (match.group(1), int(match.group(2))) if match else (pin['name'], None)
        port = ports.setdefault(name, {'direction': pin['direction'].lower(), 'bits': []})
        if bit is not None:
            port['bits'].append(bit)
    return ports


def scalar(value):
    return f'(scalar) {{ values ("{value:.4f}") ; }}'


def input_timing(name, corner):
    maximum, minimum, edge = DEFAULT_INPUT
    for prefix, budget_max, budget_min, budget_edge in INPUT_BUDGETS:
        if name == prefix:
            maximum, minimum, edge = budget_max, budget_min, budget_edge
    start = PERIOD / 2 if edge == 'fall' else 0.0
    setup = (PERIOD - SETUP_UNCERTAINTY - start - maximum) * corner['scale']
    hold = minimum - HOLD_UNCERTAINTY
    return (f'timing () {{ related_pin : "clk" ; timing_type : setup_rising ; '
            f'rise_constraint {scalar(setup)} fall_constraint {scalar(setup)} }} '
            f'timing () {{ related_pin : "clk" ; timing_type : hold_rising ; '
            f'rise_constraint {scalar(hold)} fall_constraint {scalar(hold)} }}')


def output_timing(corner_name, corner):
    delay = (PERIOD - SETUP_UNCERTAINTY - OUTPUT_BUDGET) * corner['scale']
    if corner_name == 'fast':
        delay = FAST_CLOCK_TO_OUTPUT
    return (f'timing () {{ related_pin : "clk" ; timing_type : rising_edge ; '
            f'cell_rise {scalar(delay)} cell_fall {scalar(delay)} '
            f'rise_transition {scalar(0.1)} fall_transition {scalar(0.1)} }}')


def write_lib(path, design, die, pins, corner_name):
    corner = CORNERS[corner_name]
    ports = buses(pins)
    lines = [f'library ({design}_{corner_name}) {{', '  delay_model : table_lookup ;', '  time_unit : "1ns" ;',
             '  voltage_unit : "1V" ;', '  current_unit : "1mA" ;', '  capacitive_load_unit (1,pf) ;',
             '  pulling_resistance_unit : "1kohm" ;', '  leakage_power_unit : "1nW" ;',
             '  input_threshold_pct_rise : 50 ;', '  input_threshold_pct_fall : 50 ;',
             '  output_threshold_pct_rise : 50 ;', '  output_threshold_pct_fall : 50 ;',
             '  slew_lower_threshold_pct_rise : 20 ;', '  slew_upper_threshold_pct_rise : 80 ;',
             '  slew_lower_threshold_pct_fall : 20 ;', '  slew_upper_threshold_pct_fall : 80 ;',
             '  nom_process : 1 ;', f'  nom_voltage : {corner["voltage"]} ;',
             f'  nom_temperature : {corner["temperature"]} ;', '  default_max_transition : 1.0 ;']
    for width in sorted({len(port['bits']) for port in ports.values() if port['bits']}):
        lines.append(f'  type (bus{width}) {{ base_type : array ; data_type : bit ; bit_width : {width} ; '
                     f'bit_from : {width - 1} ; bit_to : 0 ; downto : true ; }}')
    area = (die[2] - die[0]) * (die[3] - die[1])
    lines += [f'  cell ({design}) {{', f'    area : {area:.1f} ;', '    dont_touch : true ;', '    dont_use : true ;']
    for name, port in sorted(ports.items()):
        if name == 'clk':
            body = 'direction : input ; clock : true ; capacitance : 0.010 ;'
        elif port['direction'] == 'input':
            body = f'direction : input ; capacitance : 0.005 ; {input_timing(name, corner)}'
        else:
            body = f'direction : output ; max_capacitance : 0.200 ; {output_timing(corner_name, corner)}'
        if port['bits']:
            width = len(port['bits'])
            if sorted(port['bits']) != list(range(width)):
                sys.exit(f'bus {name} has gaps')
            lines.append(f'    bus ({name}) {{ bus_type : bus{width} ; {body} }}')
        else:
            lines.append(f'    pin ({name}) {{ {body} }}')
    lines += ['  }', '}', '']
    with open(path, 'w') as stream:
        stream.write('\n'.join(lines))


def main():
    parser = argparse.ArgumentParser(description='Stand-in LEF and Liberty views of a partition from its placed DEF.')
    parser.add_argument('def_file')
    parser.add_argument('out_dir')
    arguments = parser.parse_args()
    design, die, pins = read_def(arguments.def_file)
    write_lef(f'{arguments.out_dir}/{design}.lef', design, die, pins)
    for corner in CORNERS:
        write_lib(f'{arguments.out_dir}/{design}_{corner}.lib', design, die, pins, corner)
    signals = sum(1 for pin in pins if pin['use'] == 'SIGNAL')
    print(f'{design}: {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {signals} signal pins')


if __name__ == '__main__':
    main()
