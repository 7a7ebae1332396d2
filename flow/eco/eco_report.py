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
    clocks = set()
    outline = []
    pins = hashlib.sha1()
    section = None
    statement = []
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("DIEAREA"):
            outline.append(stripped)
            continue
        if stripped.startswith("PINS "):
            section = "pins"
            continue
        if section == "pins":
            if stripped.startswith("END PINS"):
                section = None
            else:
                pins.update(stripped.encode())
            continue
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
                terminals = sorted(re.findall(r"\( (\S+) (\S+) \)", head.split(" + ")[0]))
                nets[fields[1]] = (hashlib.sha1(repr(terminals).encode()).hexdigest(),
                                   hashlib.sha1(routing.encode()).hexdigest() if routing else None)
                if "+ USE CLOCK" in head:
                    clocks.add(fields[1])
    if not components or not nets or not outline:
        sys.exit(f"{path}: no outline, components or nets read")
    return components, nets, clocks, (tuple(outline), pins.hexdigest())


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

    release_components, release_nets, release_clocks, release_frame = read_def(args.release_def)
    eco_components, eco_nets, eco_clocks, eco_frame = read_def(args.eco_def)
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
    release_fill = set((name,) + tuple(value[1] or ()) for name, value in release_components.items() if name not in before)
    eco_fill = set((name,) + tuple(value[1] or ()) for name, value in eco_components.items() if name not in after)
    fill_removed = len(release_fill - eco_fill)
    fill_added = len(eco_fill - release_fill)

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
        if line.startswith(("changed registers", "new cells", "changed memory", "attempt", "  changed", "  new ",
                            "  scan:", "  the changed", "  listed", "  not in")):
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
    clock_changed = sorted(name for name in common & (release_clocks | eco_clocks) if eco_nets[name] != release_nets[name])
    lines.append(f"  clock nets changed     {len(clock_changed)} of {len(release_clocks)}"
                 + (f" ({' '.join(clock_changed[:8])})" if clock_changed else ""))
    lines.append(f"  outline                {'unchanged' if eco_frame[0] == release_frame[0] else 'CHANGED'}")
    lines.append(f"  pins                   {'unchanged' if eco_frame[1] == release_frame[1] else 'CHANGED'}")
    for pattern in ("FLW-0980", "FLW-0988", "FLW-0991", "FLW-0989"):
        for line in open(args.layout_log):
            if pattern in line:
                lines.append("  " + line.strip())
    drc = [line.strip() for line in open(args.layout_log) if "DRT-" in line and "violation" in line.lower()]
    lines.extend("  " + line for line in drc[-2:])
    lines.append("")

    lines.append("Timing: worst setup and hold slack and setup TNS, ns, release -> ECO")
    timing_before = slack_lines(args.timing_before)
    timing_after = slack_lines(args.timing_after)
    lines.append(f"  {'mode and corner':<16}{'setup':>22}{'hold':>22}{'setup TNS':>22}")
    for name in sorted(set(timing_before) | set(timing_after)):
        row = f"  {name:<16}"
        for key in ("worst slack max", "worst slack min", "tns max"):
            old = timing_before.get(name, {}).get(key, "-")
            new = timing_after.get(name, {}).get(key, "-")
            row += f"{old + ' -> ' + new:>22}"
        lines.append(row)
    lines.append("")

    lines.append("Equivalence")
    for path in args.equivalence:
        failed = os.path.join(os.path.dirname(path), "status.failed")
        if os.path.exists(path):
            text = open(path).read().strip()
        elif os.path.exists(failed):
            text = open(failed).read().strip()
        else:
            text = f"{path}: not run"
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
