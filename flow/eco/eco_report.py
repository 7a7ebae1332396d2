#!/usr/bin/env python3
import argparse
import glob
import hashlib
import os
import re
import sys


def read_def(path):
    components = {}
    nets = {}
    section = None
    statement = []
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("COMPONENTS "):
            section = "components"
            continue
        if stripped.startswith("NETS "):
            section = "nets"
            continue
        if stripped.startswith("END "):
            section = None
            statement = []
            continue
        if section is None:
            continue
        if stripped.startswith("- ") and not statement:
            statement = [stripped]
        elif statement:
            statement.append(stripped)
        if statement and stripped.endswith(";"):
            text = " ".join(statement)
            statement = []
            fields = text.split()
            if section == "components":
                placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                components[fields[1]] = (fields[2], placed.groups()[1:] if placed else None)
            else:
                head, _, routing = text.partition(" + ROUTED")
                if not routing:
                    head, _, routing = text.partition(" + FIXED")
                pins = sorted(re.findall(r"\( (\S+) (\S+) \)", head.split(" + ")[0]))
                nets[fields[1]] = (hashlib.sha1(repr(pins).encode()).hexdigest(),
                                   hashlib.sha1(routing.encode()).hexdigest() if routing else None)
    if not components or not nets:
        sys.exit(f"{path}: no components or nets read")
    return components, nets


def slack_lines(folder):
    found = {}
    for path in sorted(glob.glob(os.path.join(folder, "*.log"))):
        name = os.path.basename(path)[:-4]
        values = {}
        for line in open(path):
            match = re.match(r"^(worst slack|tns)\s+(max|min)?\s*(-?[\d.]+(?:e-?\d+)?)", line.strip())
            if match:
                values[f"{match.group(1)} {match.group(2) or ''}".strip()] = match.group(3)
        if not values:
            sys.exit(f"{path}: no slack lines")
        found[name] = values
    if not found:
        sys.exit(f"{folder}: no timing logs")
    return found


def main():
    parser = argparse.ArgumentParser(description="Figures of the partition's functional ECO.")
    parser.add_argument("--release-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--fill", nargs="*", default=[])
    parser.add_argument("--plan-report", required=True)
    parser.add_argument("--layout-log", required=True)
    parser.add_argument("--timing-before", required=True)
    parser.add_argument("--timing-after", required=True)
    parser.add_argument("--equivalence", nargs="+", required=True)
    parser.add_argument("--times", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    release_components, release_nets = read_def(args.release_def)
    eco_components, eco_nets = read_def(args.eco_def)
    fill = set(args.fill)

    def logic(components):
        return {name: value for name, value in components.items() if value[0] not in fill}

    before, after = logic(release_components), logic(eco_components)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    kept = set(before) & set(after)
    resized = sorted(name for name in kept if before[name][0] != after[name][0])
    moved = sorted(name for name in kept if before[name][1] != after[name][1])
    fill_before = len(release_components) - len(before)
    fill_after = len(eco_components) - len(after)
    fill_removed = len(set(release_components) - set(eco_components) - set(removed))
    fill_added = len(set(eco_components) - set(release_components) - set(added))

    new_nets = sorted(set(eco_nets) - set(release_nets))
    gone_nets = sorted(set(release_nets) - set(eco_nets))
    common = set(eco_nets) & set(release_nets)
    reconnected = sorted(name for name in common if eco_nets[name][0] != release_nets[name][0])
    rerouted = sorted(name for name in common if eco_nets[name][1] != release_nets[name][1])
    rerouted_untouched = sorted(set(rerouted) - set(reconnected))

    lines = []
    lines.append("Functional ECO of ddt_corr")
    lines.append("")
    lines.append("Plan")
    for line in open(args.plan_report):
        if line.startswith(("changed registers", "new cells", "attempt", "  changed", "  new ", "  scan:")):
            lines.append("  " + line.rstrip())
    lines.append("")
    lines.append("Layout, release final DEF against the ECO's (fill cells apart)")
    lines.append(f"  cells added            {len(added)}")
    lines.append(f"  cells removed          {len(removed)}")
    lines.append(f"  cells resized          {len(resized)}")
    lines.append(f"  cells moved            {len(moved)}")
    lines.append(f"  fill cells             {fill_before} before, {fill_after} after, {fill_removed} taken out, {fill_added} put in")
    lines.append(f"  nets added             {len(new_nets)}")
    lines.append(f"  nets removed           {len(gone_nets)}")
    lines.append(f"  nets reconnected       {len(reconnected)}")
    lines.append(f"  nets rerouted          {len(rerouted) + len(new_nets)} ({len(new_nets)} new, {len(rerouted)} existing, "
                 f"of which {len(rerouted_untouched)} kept their pins)")
    for pattern in ("FLW-0980", "FLW-0988", "FLW-0989"):
        for line in open(args.layout_log):
            if pattern in line:
                lines.append("  " + line.strip())
    drc = [line.strip() for line in open(args.layout_log) if "DRT-" in line and "violation" in line.lower()]
    lines.extend("  " + line for line in drc[-2:])
    lines.append("")

    lines.append("Timing (worst slack and TNS, ns)")
    timing_before = slack_lines(args.timing_before)
    timing_after = slack_lines(args.timing_after)
    keys = sorted(set(key for values in timing_before.values() for key in values))
    lines.append("  " + "run".ljust(14) + "".join(f"{key + ' before':>18}{key + ' after':>18}" for key in keys))
    for name in sorted(set(timing_before) | set(timing_after)):
        row = "  " + name.ljust(14)
        for key in keys:
            row += f"{timing_before.get(name, {}).get(key, '-'):>18}{timing_after.get(name, {}).get(key, '-'):>18}"
        lines.append(row)
    lines.append("")

    lines.append("Equivalence")
    for path in args.equivalence:
        text = open(path).read().strip() if os.path.exists(path) else f"{path}: not run"
        lines.append("  " + text)
    lines.append("")

    lines.append("Wall time of each step")
    for path in sorted(glob.glob(os.path.join(args.times, "*.txt"))):
        lines.append("  " + open(path).read().strip())
    lines.append("")
    lines.append("Changed cells")
    lines.extend(f"  added {name} {after[name][0]}" for name in added)
    lines.extend(f"  removed {name} {before[name][0]}" for name in removed)
    lines.extend(f"  resized {name} {before[name][0]} -> {after[name][0]}" for name in resized)
    lines.extend(f"  moved {name}" for name in moved)

    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines[:60]))


if __name__ == "__main__":
    main()
