import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_plan  # noqa: E402

# Release 1.1's timing ECO plan, in two steps. 'groups' reads the repeater
# trees above the pins short of hold and names the branch heads that take a
# delay cell: a hold miss gets its cell at the top of the branch of buffers
# and inverters that drives it, as long as every endpoint below that branch
# is short of hold in some mode and corner, so that no path with hold to
# spare is made slower; heads on one net share one cell. 'plan' then sizes
# each cell from the delays that each session measured before the heads,
# and plans setup misses as the release's ECO does (eco_plan.py: delay cells
# made smaller).


def read_tree(path):
    with open(path) as stream:
        lines = [line.rstrip('\n').split('\t') for line in stream]
    if not lines or lines[0][0] != 'session' or len(lines[0]) != 3:
        raise eco_plan.PlanError(f'{path}: no session line')
    tree = {'loads': {}, 'below': {}}
    for fields in lines[1:]:
        if fields[0] != 'load' or len(fields) != 4:
            raise eco_plan.PlanError(f'{path}: unknown line {fields[0]}')
        _, net, pin, below = fields
        tree['loads'].setdefault(net, []).append(pin)
        if below:
            tree['below'][pin] = below
    return tree


def branch_groups(tree, short):
    # Heads of branches whose endpoints are all short, grouped by their net.
    memo = {}

    def all_short(pin):
        if pin not in memo:
            below = tree['below'].get(pin)
            if below is None:
                memo[pin] = pin in short
            else:
                loads = tree['loads'].get(below, [])
                memo[pin] = bool(loads) and all(all_short(load) for load in loads)
        return memo[pin]

    parent = {below: pin for pin, below in tree['below'].items()}
    groups = {}
    for net, loads in tree['loads'].items():
        if net in parent and all_short(parent[net]):
            continue
        heads = [pin for pin in loads if all_short(pin)]
        if heads:
            groups[net] = sorted(heads)
    covered = set()
    for heads in groups.values():
        pending = list(heads)
        while pending:
            pin = pending.pop()
            below = tree['below'].get(pin)
            if below is None:
                covered.add(pin)
            else:
                pending.extend(tree['loads'][below])
    missing = sorted(set(short) - covered)
    if missing:
        raise eco_plan.PlanError(f'{len(missing)} short pins outside the listed trees, first {missing[0]}')
    return groups


def number(text):
    return None if text in ('INF', 'none') else float(text)


def read_measure(path):
    with open(path) as stream:
        lines = [line.rstrip('\n').split('\t') for line in stream]
    if not lines or lines[0][0] != 'session' or len(lines[0]) != 3:
        raise eco_plan.PlanError(f'{path}: no session line')
    measure = {'session': (lines[0][1], lines[0][2]), 'slack': {}, 'delay': {}}
    for fields in lines[1:]:
        if fields[0] == 'slack' and len(fields) == 4:
            measure['slack'][fields[1]] = (number(fields[2]), number(fields[3]))
        elif fields[0] == 'delay' and len(fields) == 5:
            measure['delay'][(fields[1], fields[2])] = (number(fields[3]), number(fields[4]))
        else:
            raise eco_plan.PlanError(f'{path}: unknown line {fields[0]}')
    return measure


def read_groups(path):
    groups = {}
    with open(path) as stream:
        for line in stream:
            kind, index, net, heads = line.rstrip('\n').split('\t')
            if kind != 'group':
                raise eco_plan.PlanError(f'{path}: unknown line {kind}')
            groups[index] = (net, heads.split(' '))
    return groups


def plan_holds(probes, groups, measures, target):
    # A chain of count cells: the first, before the heads, as measured; each
    # further one drives a delay cell, as the layout's own delay cells do.
    sessions = {probe['session'] for probe in probes}
    if {measure['session'] for measure in measures} != sessions:
        raise eco_plan.PlanError('the measured sessions differ from the probe sessions')
    inserts = []
    unresolved = []
    for index, (net, heads) in sorted(groups.items(), key=lambda item: int(item[0])):
        chosen = None
        for count in (1, 2, 3):
            for master in reversed(eco_plan.SIZES):
                try:
                    gauge = eco_plan.cell_delays(probes, master)
                except eco_plan.PlanError:
                    continue
                fits = True
                for measure in measures:
                    setup, hold = measure['slack'][index]
                    first_setup, first_hold = measure['delay'][(index, master)]
                    low, high = gauge[measure['session']]
                    if hold is not None:
                        if first_hold is None or first_hold + (count - 1) * low < target - hold:
                            fits = False
                    if setup is not None:
                        if first_setup is None or setup - first_setup - (count - 1) * high < target:
                            fits = False
                if fits:
                    chosen = (master, count)
                    break
            if chosen:
                break
        if chosen is None:
            holds = [measure['slack'][index][1] for measure in measures if measure['slack'][index][1] is not None]
            worst = f'{min(holds):+.3f} ns' if holds else 'no hold check'
            unresolved.append(f'hold {net} ({len(heads)} pins) {worst}: no chain of up to three delay cells fits')
        else:
            inserts.append((heads, chosen[0], chosen[1]))
    return inserts, unresolved


def groups_command(arguments):
    probes = [eco_plan.read_probe(path) for path in arguments.probes]
    short = {pin for probe in probes for pin, _, _ in probe['hold']}
    tree = read_tree(arguments.tree)
    with open(arguments.out, 'w') as stream:
        for index, (net, heads) in enumerate(sorted(branch_groups(tree, short).items())):
            stream.write(f'group\t{index}\t{net}\t{" ".join(heads)}\n')
    return 0


def plan_command(arguments):
    probes = [eco_plan.read_probe(path) for path in arguments.probes]
    swaps, _, unresolved = eco_plan.plan(probes, arguments.target)
    unresolved = [line for line in unresolved if line.startswith('setup')]
    inserts = []
    if any(probe['hold'] for probe in probes):
        if not arguments.groups or not arguments.measures:
            raise eco_plan.PlanError('hold misses but no branch heads measured')
        groups = read_groups(arguments.groups)
        measures = [read_measure(path) for path in arguments.measures]
        inserts, hold_unresolved = plan_holds(probes, groups, measures, arguments.target)
        unresolved += hold_unresolved
    for line in unresolved:
        print(f'eco plan: unresolved {line}')
    with open(arguments.out, 'w') as stream:
        for name, master in sorted(swaps.items()):
            stream.write(f'swap\t{name}\t{master}\n')
        for heads, master, count in inserts:
            for _ in range(count):
                stream.write(f'insert\t{" ".join(heads)}\t{master}\n')
    print(f'eco plan: {len(swaps)} delay cells made smaller, {sum(count for _, _, count in inserts)} delay cells added '
          f'before {sum(len(heads) for heads, _, _ in inserts)} pins, {len(unresolved)} misses unresolved')
    return 1 if unresolved else 0


def main():
    parser = argparse.ArgumentParser(description='Timing ECO plan of release 1.1.')
    commands = parser.add_subparsers(dest='command', required=True)
    groups = commands.add_parser('groups', help='branch heads above the pins short of hold')
    groups.add_argument('--tree', required=True)
    groups.add_argument('--out', required=True)
    groups.add_argument('--probes', nargs='+', required=True)
    plan = commands.add_parser('plan', help='the plan from the probes and the measured heads')
    plan.add_argument('--target', type=float, required=True)
    plan.add_argument('--out', required=True)
    plan.add_argument('--probes', nargs='+', required=True)
    plan.add_argument('--groups')
    plan.add_argument('--measures', nargs='*', default=[])
    arguments = parser.parse_args()
    try:
        if arguments.command == 'groups':
            return groups_command(arguments)
        return plan_command(arguments)
    except (eco_plan.PlanError, OSError, ValueError, KeyError) as error:
        print(f'eco plan: {error}')
        return 2


if __name__ == '__main__':
    sys.exit(main())
