import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_plan  # noqa: E402

# Release 1.1's timing ECO plan. Setup misses are planned as in the release
# (eco_plan.py: delay cells made smaller). A hold miss gets its delay cell at
# the top of the branch of buffers and inverters that drives it, as long as
# every endpoint below that branch is short of hold in some mode and corner,
# so that no path with hold to spare is made slower. Load pins of one net
# that head such branches share one delay cell.


def read_tree(path):
    with open(path) as stream:
        lines = [line.rstrip('\n').split('\t') for line in stream]
    if not lines or lines[0][0] != 'session' or len(lines[0]) != 3:
        raise eco_plan.PlanError(f'{path}: no session line')
    tree = {'session': (lines[0][1], lines[0][2]), 'loads': {}, 'below': {}, 'slack': {}}
    for fields in lines[1:]:
        if fields[0] != 'load' or len(fields) != 6:
            raise eco_plan.PlanError(f'{path}: unknown line {fields[0]}')
        _, net, pin, below, setup, hold = fields
        tree['loads'].setdefault(net, []).append(pin)
        if below:
            tree['below'][pin] = below
        tree['slack'][pin] = (slack_value(setup), slack_value(hold))
    return tree


def slack_value(text):
    return math.inf if text in ('INF', 'inf', '') else float(text)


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

    parent = {}
    for pin, below in tree['below'].items():
        parent[below] = pin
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


def plan_holds(probes, trees, target):
    sessions = {probe['session'] for probe in probes}
    if {tree['session'] for tree in trees} != sessions:
        raise eco_plan.PlanError('the tree sessions differ from the probe sessions')
    short = {pin for probe in probes for pin, _, _ in probe['hold']}
    if not short:
        return [], []
    structure = trees[0]
    for tree in trees[1:]:
        if tree['loads'] != structure['loads']:
            raise eco_plan.PlanError(f'{tree["session"]}: another tree than {structure["session"]}')
    inserts = []
    unresolved = []
    for net, heads in sorted(branch_groups(structure, short).items()):
        chosen = None
        for count in (1, 2, 3):
            for master in reversed(eco_plan.SIZES):
                try:
                    delays = eco_plan.cell_delays(probes, master)
                except eco_plan.PlanError:
                    continue
                fits = True
                for tree in trees:
                    low, high = delays[tree['session']]
                    hold = min(tree['slack'][pin][1] for pin in heads)
                    setup = min(tree['slack'][pin][0] for pin in heads)
                    if count * low < target - hold or setup - count * high < target:
                        fits = False
                if fits:
                    chosen = (master, count)
                    break
            if chosen:
                break
        if chosen is None:
            worst = min(tree['slack'][pin][1] for tree in trees for pin in heads)
            unresolved.append(f'hold {net} ({len(heads)} pins) {worst:+.3f} ns: no chain of up to three delay cells fits')
        else:
            inserts.append((heads, chosen[0], chosen[1]))
    return inserts, unresolved


def main():
    parser = argparse.ArgumentParser(description='Timing ECO plan of release 1.1 from the probes and trees of every session.')
    parser.add_argument('--target', type=float, required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--probes', nargs='+', required=True)
    parser.add_argument('--trees', nargs='*', default=[])
    arguments = parser.parse_args()
    try:
        probes = [eco_plan.read_probe(path) for path in arguments.probes]
        swaps, _, unresolved = eco_plan.plan(probes, arguments.target)
        unresolved = [line for line in unresolved if line.startswith('setup')]
        trees = [read_tree(path) for path in arguments.trees]
        if any(probe['hold'] for probe in probes) and not trees:
            raise eco_plan.PlanError('hold misses but no trees')
        inserts, hold_unresolved = plan_holds(probes, trees, arguments.target) if trees else ([], [])
    except (eco_plan.PlanError, OSError, ValueError, KeyError) as error:
        print(f'eco plan: {error}')
        return 2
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


if __name__ == '__main__':
    sys.exit(main())
