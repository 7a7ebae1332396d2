#!/usr/bin/env python3
"""Writes the signal pins of a DEF as a table: name, layer, centre and size in um."""
import argparse
import re
import sys

PIN = re.compile(r"^\s*- (\S+) \+ NET \S+(.*)$")
LAYER = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACED = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit(f"{args.def_file}: no PINS section")
    declared = int(section.group(1))
    entries = re.split(r"(?m)^(?=\s*- )", section.group(2))
    rows = []
    supplies = 0
    for entry in entries:
        if not entry.strip():
            continue
        head = PIN.match(entry.splitlines()[0])
        if not head:
            sys.exit(f"unread pin entry: {entry.splitlines()[0]}")
        if "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry:
            supplies += 1
            continue
        layers = LAYER.findall(entry)
        places = PLACED.findall(entry)
        if len(layers) != 1 or len(places) != 1:
            sys.exit(f"pin {head.group(1)}: {len(layers)} shapes and {len(places)} placements, one of each expected")
        if places[0][2] != "N":
            sys.exit(f"pin {head.group(1)}: orientation {places[0][2]}, only N is read")
        layer, x0, y0, x1, y1 = layers[0]
        x, y = int(places[0][0]), int(places[0][1])
        cx = x + (int(x0) + int(x1)) / 2
        cy = y + (int(y0) + int(y1)) / 2
        rows.append((head.group(1), layer, cx / units, cy / units, (int(x1) - int(x0)) / units,
                     (int(y1) - int(y0)) / units))
    if len(rows) + supplies != declared:
        sys.exit(f"read {len(rows)} signal and {supplies} supply pins, the DEF declares {declared}")

    with open(args.out, "w") as out:
        source = "build/" + args.def_file.split("build/", 1)[1] if "build/" in args.def_file else args.def_file
        out.write(f"# Written by flow/ddt_corr/pin_table.py from {source}\n")
        out.write("# name\tlayer\tx_um\ty_um\twidth_um\theight_um\n")
        for row in rows:
            out.write("%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\n" % row)
    print(f"{len(rows)} signal pins written to {args.out}")


if __name__ == "__main__":
    main()
