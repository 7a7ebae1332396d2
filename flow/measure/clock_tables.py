import argparse
import hashlib
import json
import math
import os
import subprocess
import sys

NUMBERS = ["no", "one", "two", "three", "four", "five", "six", "seven", "eight", "nine", "ten", "eleven", "twelve"]
KIND_NAMES = {"entry": "partition entry", "regional": "regional", "engine": "engine"}
CORNER_NAMES = {"slow": "slow (1.08 V, 125 C)", "fast": "fast (1.32 V, -40 C)"}


class TableError(Exception):
    pass


def number(text, what):
    try:
        value = float(text)
    except ValueError:
        raise TableError(f"{what} cannot be read: {text!r}") from None
    if not math.isfinite(value):
        raise TableError(f"{what} is not finite: {text!r}")
    return value


def read_records(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise TableError(f"missing or empty file: {path}")
    with open(path) as stream:
        return [line.rstrip("\n").split("\t") for line in stream if line.strip()]


# TIMING OF ONE CORNER
def read_timing(path, corner, period):
    table = {"gates": {}, "paths": {}, "untimed": [], "spef": {}}
    for fields in read_records(path):
        kind = fields[0]
        if kind == "corner":
            table["corner"] = fields[1]
        elif kind == "period":
            table["period"] = number(fields[1], f"period in {path}")
        elif kind == "parasitics":
            table["parasitics"] = fields[1]
        elif kind == "spef":
            table["spef"][fields[1]] = fields[2]
        elif kind == "gate":
            if len(fields) != 5:
                raise TableError(f"gate line of {len(fields)} fields in {path}")
            late = number(fields[3], f"late arrival at {fields[2]}")
            early = number(fields[4], f"early arrival at {fields[2]}")
            if late <= 0 or early <= 0:
                raise TableError(f"no propagated clock at {fields[2]} in {path}")
            table["gates"][fields[2]] = {"kind": fields[1], "late": late, "early": early}
        elif kind == "path":
            if len(fields) != 16:
                raise TableError(f"path line of {len(fields)} fields in {path}")
            gate, role, start, check = fields[1:5]
            what = f"{check} path from {start} to {gate}"
            slack, arrival, required = (number(text, what) for text in fields[5:8])
            launch = number(fields[8], what) if fields[8] else None
            edge, capture, margin, crpr = (number(text, what) for text in fields[9:13])
            expected = required - arrival if check == "setup" else arrival - required
            if abs(expected - slack) > 0.001:
                raise TableError(f"{what}: slack {slack} does not follow from its arrival and required time")
            table["paths"][(gate, start, check)] = {
                "role": role, "slack": slack, "arrival": arrival, "required": required,
                "launch": launch, "edge": edge, "capture": capture, "margin": margin, "crpr": crpr,
                "cells": int(fields[13]), "nets": fields[14].split(), "pins": fields[15].split(),
            }
        elif kind == "untimed":
            table["untimed"].append(tuple(fields[1:4]))
        else:
            raise TableError(f"unknown line {kind!r} in {path}")
    if table.get("corner") != corner:
        raise TableError(f"{path} holds corner {table.get('corner')!r}, not {corner}")
    if abs(table.get("period", -1) - period) > 1e-6:
        raise TableError(f"{path} was timed at a period of {table.get('period')}, not {period}")
    if not table["gates"]:
        raise TableError(f"no gate in {path}")
    for gate in table["gates"]:
        starts = {start for (name, start, _), path in table["paths"].items()
                  if name == gate and path["role"] == "enable"}
        if len(starts) != 1:
            raise TableError(f"{gate} has {len(starts)} gate-enable registers in {path}")
        for check in ("setup", "hold"):
            if (gate, next(iter(starts)), check) not in table["paths"]:
                raise TableError(f"no {check} path to {gate} in {path}")
    return table


# PLACES OF ONE LEVEL
def read_places(path, level):
    places = {"insts": {}, "nets": {}, "partitions": {}}
    for fields in read_records(path):
        kind = fields[0]
        if kind == "level":
            places["level"] = fields[1]
        elif kind == "db":
            places["db"] = fields[1]
        elif kind == "die":
            places["die"] = [number(text, f"die of {path}") for text in fields[1:5]]
        elif kind == "pin":
            places["pin"] = [number(text, f"pin of {path}") for text in fields[2:6]]
        elif kind == "partition":
            values = [number(text, f"partition {fields[1]}") for text in fields[4:14]]
            places["partitions"][fields[1]] = {
                "orient": fields[3], "box": values[0:4], "width": values[4], "height": values[5], "pin": values[6:10],
            }
        elif kind == "inst":
            places["insts"][fields[1]] = {
                "master": fields[2], "x": number(fields[4], f"x of {fields[1]}"), "y": number(fields[5], f"y of {fields[1]}"),
            }
        elif kind == "net":
            length = number(fields[2], f"length of {fields[1]}")
            if length <= 0:
                raise TableError(f"net {fields[1]} has no routed length in {path}")
            places["nets"][fields[1]] = length
        else:
            raise TableError(f"unknown line {kind!r} in {path}")
    if places.get("level") != level:
        raise TableError(f"{path} holds the {places.get('level')!r} level, not {level}")
    return places


def to_chip(partition, die, x, y):
    x -= die[0]
    y -= die[1]
    x0, y0 = partition["box"][0:2]
    width, height = partition["width"], partition["height"]
    orient = partition["orient"]
    if orient == "R0":
        return x0 + x, y0 + y
    if orient == "MY":
        return x0 + width - x, y0 + y
    if orient == "MX":
        return x0 + x, y0 + height - y
    if orient == "R180":
        return x0 + width - x, y0 + height - y
    raise TableError(f"partition orientation {orient} is not handled")


class Layout:
    """Places and wire lengths by the timer's flat names, in the chip's frame."""

    def __init__(self, top, partition):
        self.top = top
        self.partition = partition
        for name, placed in top["partitions"].items():
            corners = [to_chip(placed, partition["die"], x, y)
                       for x, y in ((partition["pin"][0], partition["pin"][1]), (partition["pin"][2], partition["pin"][3]))]
            box = [min(c[0] for c in corners), min(c[1] for c in corners),
                   max(c[0] for c in corners), max(c[1] for c in corners)]
            if any(abs(a - b) > 0.002 for a, b in zip(box, placed["pin"])):
                raise TableError(f"the partition's pin does not land on {name}'s pin: {box} against {placed['pin']}")

    def split(self, name):
        prefix, slash, rest = name.partition("/")
        if slash and prefix in self.top["partitions"]:
            return prefix, rest
        return None, name

    def place(self, name):
        prefix, rest = self.split(name)
        places = self.partition if prefix else self.top
        if rest not in places["insts"]:
            raise TableError(f"no place for {name}")
        inst = places["insts"][rest]
        if prefix is None:
            return inst["x"], inst["y"]
        return to_chip(self.top["partitions"][prefix], self.partition["die"], inst["x"], inst["y"])

    def wire(self, net):
        prefix, rest = self.split(net)
        places = self.partition if prefix else self.top
        if rest not in places["nets"]:
            raise TableError(f"no routed length for net {net}")
        return places["nets"][rest]

    def region(self, x, y):
        die = self.top["die"]
        middle_x = (die[0] + die[2]) / 2
        middle_y = (die[1] + die[3]) / 2
        for name, placed in self.top["partitions"].items():
            x0, y0, x1, y1 = placed["box"]
            if x0 <= x <= x1 and y0 <= y <= y1:
                centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
                quadrant = ("north" if centre_y > middle_y else "south") + ("east" if centre_x > middle_x else "west")
                return f"{name}, {quadrant}"
        boxes = list(self.top["partitions"].values())
        south = max(b["box"][3] for b in boxes if b["box"][1] < middle_y)
        north = min(b["box"][1] for b in boxes if b["box"][1] >= middle_y)
        west = max(b["box"][2] for b in boxes if b["box"][0] < middle_x)
        east = min(b["box"][0] for b in boxes if b["box"][0] >= middle_x)
        if south <= y <= north:
            return "top, band"
        if west <= x <= east:
            return "top, centre channel"
        return "top, edge channel"


# PROVENANCE
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def project_path(path, root):
    absolute = os.path.abspath(path)
    relative = os.path.relpath(absolute, root)
    return absolute if relative.startswith("..") else relative


def signoff_run(folder, layout_def, root):
    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        raise TableError(f"no sign-off report in {folder}")
    with open(report_path) as stream:
        report = json.load(stream)
    for key in ("verdict", "inputs", "name"):
        if key not in report:
            raise TableError(f"{report_path} has no {key}")
    recorded = None
    for name, digest in report["inputs"].items():
        candidate = os.path.join(root, name)
        if os.path.exists(candidate) and os.path.samefile(candidate, layout_def):
            recorded = digest
    if recorded is None:
        raise TableError(f"the sign-off run {folder} did not read {layout_def}")
    present = sha256(layout_def)
    if recorded != present:
        raise TableError(f"{layout_def} has changed since the sign-off run {folder} read it")
    return report["name"], report["verdict"], present


def git_commit(root, output):
    try:
        commit = subprocess.run(["git", "-C", root, "rev-parse", "--short", "HEAD"], check=True,
                                capture_output=True, text=True).stdout.strip()
        status = subprocess.run(["git", "-C", root, "status", "--porcelain"], check=True,
                                capture_output=True, text=True).stdout.splitlines()
    except (OSError, subprocess.CalledProcessError) as error:
        raise TableError(f"cannot read the commit: {error}") from None
    if not commit:
        raise TableError("cannot read the commit")
    changed = [line for line in status if line[3:].strip() != project_path(output, root)]
    return commit + (", with uncommitted changes in the work tree" if changed else "")


# DOCUMENT
def table(headers, rows, title=None):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = []
    if title:
        lines += [f".. table:: {title}", ""]
        indent = "   "
    else:
        indent = ""
    lines.append(indent + rule)
    lines.append(indent + "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip())
    lines.append(indent + rule)
    for row in rows:
        lines.append(indent + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(indent + rule)
    return "\n".join(lines)


def count(value):
    return NUMBERS[value] if value < len(NUMBERS) else str(value)


def ns(value):
    return f"{value:.3f}"


def um(value):
    return f"{value:.1f}"


def literal(name):
    return f"``{name}``"


def write_document(args, corners, timing, layout, provenance):
    period = args.period
    first = timing[corners[0]]
    gates = list(first["gates"])
    for corner in corners[1:]:
        if set(timing[corner]["gates"]) != set(gates):
            raise TableError(f"the {corners[0]} and {corner} corners time different gates")
        if set(timing[corner]["paths"]) != set(first["paths"]):
            raise TableError(f"the {corners[0]} and {corner} corners time different enable paths")
    order = {"entry": 0, "regional": 1, "engine": 2}
    gates.sort(key=lambda gate: (order[first["gates"][gate]["kind"]], gate))
    counts = {kind: sum(1 for gate in gates if first["gates"][gate]["kind"] == kind) for kind in order}

    out = []
    out.append(f".. Generated by {args.command} (flow/measure/clock_tables.tcl, clock_places.tcl")
    out.append("   and clock_tables.py). Change the generator or its inputs, not this file.")
    out.append("")
    out.append("Clock tables")
    out.append("============")
    out.append("")
    out.append(
        f"The core clock ``clk_core`` ({ns(period)} ns) enters at the southwest corner pad and runs on the trunk "
        f"to {count(counts['entry'] + counts['regional'])} regional gates: one at each of the "
        f"{count(counts['entry'])} partition entries and one each for the capture, packet and measurement "
        f"regions. Behind each partition entry stands one gate per engine, {count(counts['engine'])} in all. "
        "Each gate's enable comes from a gate-enable "
        "register of the sequencer and must reach the gate in one cycle. These tables give the trunk's arrival "
        "at every gate and the slack of every enable path, at the slow and the fast corner, on the final "
        "layouts with the sign-off extraction. The inputs are listed at the end.")
    out.append("")
    out.append(
        f"Every figure comes from flat timing of the chip with its {count(len(layout.top['partitions']))} "
        "partitions, one corner in each session, with the functional constraints, their derate and "
        "propagated clocks. Arrivals are those of the "
        "rising edge at the gate's clock pin, from the ``clk_core`` port through the pad. The late arrival is "
        "the one that setup checks and the target use, the early one is the one that hold checks use.")
    out.append("")

    # TRUNK ARRIVAL
    out.append("Trunk arrival")
    out.append("-------------")
    out.append("")
    out.append("Places are the centres of the gate cells in the chip's frame, in microns from the die's "
               "lower left corner.")
    out.append("")
    headers = ["Gate", "Kind", "Place (um)", "Region"]
    for corner in corners:
        headers += [f"{corner.capitalize()} late (ns)", f"{corner.capitalize()} early (ns)"]
    rows = []
    for gate in gates:
        x, y = layout.place(gate)
        row = [literal(gate), KIND_NAMES[first["gates"][gate]["kind"]], f"{um(x)}, {um(y)}", layout.region(x, y)]
        for corner in corners:
            arrival = timing[corner]["gates"][gate]
            row += [ns(arrival["late"]), ns(arrival["early"])]
        rows.append(row)
    out.append(table(headers, rows, "Trunk arrival at every clock gate"))
    out.append("")

    entries = [gate for gate in gates if first["gates"][gate]["kind"] == "entry"]
    if len(entries) < 2:
        raise TableError(f"{len(entries)} partition-entry gates, no spread to measure")
    out.append(
        f"The specification asks that the trunk reach the {count(len(entries))} partition-entry gates within "
        f"{args.entry_spread_max * 1000:.0f} ps of each other at the {args.target_corner} corner. The spread "
        "is taken over the late arrivals.")
    out.append("")
    rows = []
    for corner in corners:
        late = [timing[corner]["gates"][gate]["late"] for gate in entries]
        spread = max(late) - min(late)
        if corner == args.target_corner:
            verdict = "met" if spread <= args.entry_spread_max else "missed"
        else:
            verdict = "not judged"
        rows.append([corner, ns(min(late)), ns(max(late)), f"{spread * 1000:.1f}",
                     f"{args.entry_spread_max * 1000:.0f}", verdict])
    out.append(table(["Corner", "Earliest (ns)", "Latest (ns)", "Spread (ps)", "Target (ps)", "Result"], rows,
                     "Spread of the trunk arrival at the partition entries"))
    out.append("")

    # ENABLE PATHS
    out.append("Enable paths")
    out.append("------------")
    out.append("")
    out.append(
        "Each gate's enable is timed from its gate-enable register in the sequencer to the gate's enable "
        "pin, setup against the next rising edge (one cycle) and hold against the same edge. Cells are those "
        "between the register and the gate. The wire is the routed length of every net that the path passes, "
        "each counted whole, so a net with other loads adds its branches to them. The distance is taken "
        "between the centres of register and gate.")
    out.append("")
    enable_start = {}
    for gate in gates:
        for (name, start, _), path in first["paths"].items():
            if name == gate and path["role"] == "enable":
                enable_start[gate] = start

    def path_length(corner, gate, start, check):
        path = timing[corner]["paths"][(gate, start, check)]
        return path["cells"], sum(layout.wire(net) for net in path["nets"])

    differing = []
    rows = []
    for gate in gates:
        start = enable_start[gate]
        cells, wire = path_length(corners[0], gate, start, "setup")
        pins = first["paths"][(gate, start, "setup")]["pins"]
        for corner in corners:
            for check in ("setup", "hold"):
                if timing[corner]["paths"][(gate, start, check)]["pins"] != pins:
                    differing.append(f"{literal(gate)} ({corner} {check})")
        gate_x, gate_y = layout.place(gate)
        start_x, start_y = layout.place(start)
        distance = abs(gate_x - start_x) + abs(gate_y - start_y)
        rows.append([literal(gate), literal(start), str(cells), um(wire), um(distance)])
    out.append(table(["Gate", "Gate-enable register", "Cells", "Wire (um)", "Distance (um)"], rows,
                     "Enable path of every gate"))
    out.append("")
    if differing:
        out.append("The path above is the setup path at the slow corner. Another check takes other pins at: "
                   + ", ".join(differing) + ".")
    else:
        out.append("Setup and hold take the same pins at both corners.")
    out.append("")

    out.append(
        "The budget of an enable is one cycle from the launching edge at the register to the capturing edge "
        "at the gate. The gate stands early on the trunk, so its clock arrives before the register's, and the "
        "difference is lost from the cycle together with the gate's own setup time and the setup "
        "uncertainty, less the common-path pessimism that is removed. What is left is the budget of the "
        "path, which the path's delay (clock to output of the register, cells and wire) must not exceed. In "
        "these columns the register's clock is late and the gate's early, as the setup check takes them.")
    out.append("")
    for corner in corners:
        rows = []
        for gate in gates:
            start = enable_start[gate]
            setup = timing[corner]["paths"][(gate, start, "setup")]
            hold = timing[corner]["paths"][(gate, start, "hold")]
            if setup["launch"] is None:
                raise TableError(f"no launch clock for {start}")
            budget = setup["required"] - setup["launch"]
            delay = setup["arrival"] - setup["launch"]
            rows.append([literal(gate), ns(setup["edge"]), ns(setup["launch"]), ns(setup["capture"]),
                         ns(budget), ns(delay), ns(setup["slack"]), ns(hold["slack"])])
        out.append(table(["Gate", "Cycle (ns)", "Register clock (ns)", "Gate clock (ns)", "Budget (ns)",
                          "Path (ns)", "Setup slack (ns)", "Hold slack (ns)"], rows,
                         f"Enable paths at the {CORNER_NAMES.get(corner, corner)} corner"))
        out.append("")
    edges = {round(timing[c]["paths"][(g, enable_start[g], "setup")]["edge"], 4) for c in corners for g in gates}
    if edges == {round(period, 4)}:
        out.append(f"Every enable is captured one cycle ({ns(period)} ns) after its launch.")
    else:
        out.append(f"Not every enable is captured one cycle ({ns(period)} ns) after its launch: see the "
                   "cycle column.")
    def worst(corner, check):
        return min(timing[corner]["paths"][(gate, enable_start[gate], check)]["slack"] for gate in gates)

    out.append("The smallest slacks are " + ", ".join(
        f"{ns(worst(c, 'setup'))} ns setup and {ns(worst(c, 'hold'))} ns hold at the {c} corner" for c in corners) + ".")
    out.append("")

    # OTHER STARTS
    others = sorted({(gate, start) for (gate, start, _), path in first["paths"].items() if path["role"] == "other"},
                    key=lambda item: (gates.index(item[0]), item[1]))
    untimed = sorted({item for corner in corners for item in timing[corner]["untimed"]})
    if others or untimed:
        out.append("Other starts of the enables")
        out.append("---------------------------")
        out.append("")
        out.append(
            "Some enables have a start besides their gate-enable register, such as the partition's reset "
            "register, which holds an engine gate open while the engine is in reset. These paths are timed "
            "alike.")
        out.append("")
        rows = []
        for gate, start in others:
            cells, wire = path_length(corners[0], gate, start, "setup")
            row = [literal(gate), literal(start), str(cells), um(wire)]
            for corner in corners:
                row += [ns(timing[corner]["paths"][(gate, start, "setup")]["slack"]),
                        ns(timing[corner]["paths"][(gate, start, "hold")]["slack"])]
            rows.append(row)
        headers = ["Gate", "Start", "Cells", "Wire (um)"]
        for corner in corners:
            headers += [f"{corner.capitalize()} setup (ns)", f"{corner.capitalize()} hold (ns)"]
        if rows:
            out.append(table(headers, rows, "Enable paths from other starts"))
            out.append("")
        if untimed:
            out.append("Starts with no timed path to the enable: " + ", ".join(
                f"{literal(start)} to {literal(gate)} ({check})" for gate, start, check in untimed) + ".")
            out.append("")

    # SOURCE
    out.append("Source")
    out.append("------")
    out.append("")
    run = f" ({args.run})" if args.run else ""
    out.append(f"Generated by ``{args.command}`` at commit {provenance['commit']}, from the layouts and "
               f"extractions below{run}.")
    out.append("")
    out.append(table(["Input", "File", "SHA-256 (first 12)"], provenance["rows"]))
    out.append("")
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="Writes the clock tables from the sessions of both corners.")
    parser.add_argument("--timing", action="append", required=True, metavar="CORNER=FILE")
    parser.add_argument("--top-places", required=True)
    parser.add_argument("--partition-places", required=True)
    parser.add_argument("--signoff", required=True, help="the top's sign-off run folder")
    parser.add_argument("--layout-def", required=True, help="the top's DEF that the sign-off run read")
    parser.add_argument("--partition-signoff", required=True)
    parser.add_argument("--partition-def", required=True)
    # The specification's targets, as measure.mk gives them to every measurement
    parser.add_argument("--period", type=float, default=os.environ.get("MEASURE_PERIOD"))
    parser.add_argument("--entry-spread-max", type=float, default=os.environ.get("MEASURE_ENTRY_SPREAD_MAX"))
    parser.add_argument("--target-corner", default=os.environ.get("MEASURE_TARGET_CORNER"))
    parser.add_argument("--run", default="")
    parser.add_argument("--command", default="make clock-tables", help="the command named as the writer")
    parser.add_argument("--project", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    for name in ("period", "entry_spread_max", "target_corner"):
        if getattr(args, name) is None:
            parser.error(f"--{name.replace('_', '-')} is not given, nor its MEASURE_ variable")

    try:
        root = os.path.abspath(args.project)
        corners = []
        timing = {}
        for item in args.timing:
            corner, _, path = item.partition("=")
            corners.append(corner)
            timing[corner] = read_timing(path, corner, args.period)
        if args.target_corner not in corners:
            raise TableError(f"the target corner {args.target_corner} was not timed")
        top = read_places(args.top_places, "top")
        partition = read_places(args.partition_places, "partition")
        layout = Layout(top, partition)

        rows = []
        top_name, top_verdict, top_def = signoff_run(args.signoff, args.layout_def, root)
        corr_name, corr_verdict, corr_def = signoff_run(args.partition_signoff, args.partition_def, root)
        rows.append(["top layout", project_path(top["db"], root), sha256(top["db"])[:12]])
        rows.append(["top DEF read by sign-off", project_path(args.layout_def, root), top_def[:12]])
        rows.append(["partition layout", project_path(partition["db"], root), sha256(partition["db"])[:12]])
        rows.append(["partition DEF read by sign-off", project_path(args.partition_def, root), corr_def[:12]])
        for corner in corners:
            for level, label in (("top", "top"), ("partition", "partition")):
                spef = timing[corner]["spef"].get(level)
                if not spef:
                    raise TableError(f"the {corner} session names no {label} extraction")
                rows.append([f"{label} extraction, {corner}", project_path(spef, root), sha256(spef)[:12]])
        rows.append([f"sign-off run of {top_name}", project_path(args.signoff, root) + f" ({top_verdict})", ""])
        rows.append([f"sign-off run of {corr_name}", project_path(args.partition_signoff, root) + f" ({corr_verdict})",
                     ""])
        provenance = {"commit": git_commit(root, args.output), "rows": rows}

        text = write_document(args, corners, timing, layout, provenance)
    except TableError as error:
        print(f"clock tables: {error}", file=sys.stderr)
        return 1
    temporary = args.output + ".tmp"
    with open(temporary, "w") as stream:
        stream.write(text)
    os.replace(temporary, args.output)
    print(f"clock tables: {len(timing[corners[0]]['gates'])} gates at {', '.join(corners)}, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
