import argparse
import statistics
import sys

# Delay cells from the largest delay to the smallest. A smaller cell keeps
# at least this share of the delay of the cell it replaces.
SIZES = ['sg13g2_dlygate4sd3_1', 'sg13g2_dlygate4sd2_1', 'sg13g2_dlygate4sd1_1']
KEPT_SHARE = {('sg13g2_dlygate4sd3_1', 'sg13g2_dlygate4sd1_1'): 0.5,
              ('sg13g2_dlygate4sd2_1', 'sg13g2_dlygate4sd1_1'): 0.75}


class PlanError(Exception):
    pass


def read_probe(path):
    with open(path) as stream:
        lines = [line.rstrip('\n').split('\t') for line in stream]
    if not lines or lines[0][0] != 'session' or len(lines[0]) != 3:
        raise PlanError(f'{path}: no session line')
    session = (lines[0][1], lines[0][2])
    probe = {'session': session, 'setup': [], 'hold': [], 'cells': {}}
    for fields in lines[1:]:
        kind = fields[0]
        if kind == 'setup':
            cells = fields[3:]
            if len(cells) % 2:
                raise PlanError(f'{path}: odd cell list for {fields[1]}')
            probe['setup'].append((fields[1], float(fields[2]),
                                   [(cells[i], float(cells[i + 1])) for i in range(0, len(cells), 2)]))
        elif kind == 'hold':
            probe['hold'].append((fields[1], float(fields[2]), None if fields[3] == 'none' else float(fields[3])))
        elif kind == 'cell':
            slack = None if fields[3] == 'none' else float(fields[3])
            delay = None if fields[4] == 'none' else float(fields[4])
            probe['cells'][fields[1]] = (fields[2], slack, delay)
        else:
            raise PlanError(f'{path}: unknown line {kind}')
    return probe


def cell_delays(probes, master):
    # Low and high quartiles of a master's delay in each session.
    delays = {}
    for probe in probes:
        values = sorted(delay for cell_master, _, delay in probe['cells'].values()
                        if cell_master == master and delay is not None)
        if len(values) < 4:
            raise PlanError(f'{probe["session"]}: too few {master} cells to gauge their delay')
        quartiles = statistics.quantiles(values, n=4)
        delays[probe['session']] = (quartiles[0], quartiles[2])
    return delays


def plan(probes, target):
    sessions = [probe['session'] for probe in probes]
    if len(set(sessions)) != len(sessions):
        raise PlanError('a session is given twice')
    masters = {}
    for probe in probes:
        for name, (master, _, _) in probe['cells'].items():
            masters[name] = master

    # Hold lost by a swap is taken as the cell's whole delay in each session.
    def swap_allowed(name):
        for probe in probes:
            entry = probe['cells'].get(name)
            if entry is None:
                raise PlanError(f'{probe["session"]}: no record of {name}')
            _, slack, delay = entry
            if slack is not None and slack - delay < target:
                return False
        return True

    swaps = {}
    misses = sorted((slack, endpoint, cells, probe['session']) for probe in probes
                    for endpoint, slack, cells in probe['setup'])
    unresolved = []
    for slack, endpoint, cells, session in misses:
        needed = target - slack
        gained = sum(delay * (1.0 - KEPT_SHARE[(masters[name], swaps[name])])
                     for name, delay in cells if name in swaps)
        if gained >= needed:
            continue
        for name, delay in cells:
            if name in swaps or masters[name] == SIZES[-1]:
                continue
            if swap_allowed(name):
                swaps[name] = SIZES[-1]
                gained += delay * (1.0 - KEPT_SHARE[(masters[name], SIZES[-1])])
                if gained >= needed:
                    break
        if gained < needed:
            unresolved.append(f'setup {session[0]} {session[1]} {endpoint} {slack:+.3f} ns')

    # Hold misses get delay cells before the pin: the fewest and then the
    # smallest whose low delay covers the miss in every session and whose
    # high delay the pin's setup slack still takes.
    inserts = {}
    by_pin = {}
    for probe in probes:
        for pin, slack, setup in probe['hold']:
            by_pin.setdefault(pin, {})[probe['session']] = (slack, setup)
    for pin, seen in sorted(by_pin.items()):
        chosen = None
        for count in (1, 2, 3):
            for master in reversed(SIZES):
                # A master with too few cells in the layout to gauge its
                # delay is passed over.
                try:
                    delays = cell_delays(probes, master)
                except PlanError:
                    continue
                covered = all(count * delays[session][0] >= target - slack for session, (slack, _) in seen.items())
                room = all(setup is None or setup - count * delays[session][1] >= target
                           for session, (_, setup) in seen.items())
                if covered and room:
                    chosen = (master, count)
                    break
            if chosen:
                break
        if chosen is None:
            worst = min(slack for slack, _ in seen.values())
            unresolved.append(f'hold {pin} {worst:+.3f} ns: no chain of up to three delay cells covers it')
        else:
            inserts[pin] = chosen
    return swaps, inserts, unresolved


def main():
    parser = argparse.ArgumentParser(description='Timing ECO plan from the probes of every mode and corner.')
    parser.add_argument('--target', type=float, required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--verify', action='store_true', help='fail on any path short of the target')
    parser.add_argument('probes', nargs='+')
    arguments = parser.parse_args()
    try:
        probes = [read_probe(path) for path in arguments.probes]
        swaps, inserts, unresolved = plan(probes, arguments.target)
    except (PlanError, OSError, ValueError, KeyError) as error:
        print(f'eco plan: {error}')
        return 2
    for line in unresolved:
        print(f'eco plan: unresolved {line}')
    if arguments.verify:
        misses = [(probe['session'], kind, entry[0], entry[1]) for probe in probes
                  for kind in ('setup', 'hold') for entry in probe[kind]]
        for session, kind, endpoint, slack in misses:
            print(f'eco verify: {kind} {session[0]} {session[1]} {endpoint} {slack:+.3f} ns')
        print(f'eco verify: {len(misses)} paths short of {arguments.target} ns in {len(probes)} sessions')
        return 1 if misses else 0
    with open(arguments.out, 'w') as stream:
        for name, master in sorted(swaps.items()):
            stream.write(f'swap\t{name}\t{master}\n')
        for pin, (master, count) in sorted(inserts.items()):
            for _ in range(count):
                stream.write(f'insert\t{pin}\t{master}\n')
    print(f'eco plan: {len(swaps)} delay cells made smaller, {sum(count for _, count in inserts.values())} delay cells added, '
          f'{len(unresolved)} misses unresolved')
    return 1 if unresolved else 0


if __name__ == '__main__':
    sys.exit(main())
