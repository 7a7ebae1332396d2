#!/usr/bin/env python3
"""Plain functional models of the kit's pad cells for an equivalence check.

The kit's Verilog declares every pad terminal inout. Here a terminal that the
cell only drives becomes an output and one that it only reads an input, so that a
pad reads as logic between the chip's pins and the core. Compiler directives
and timing blocks are left out.
"""
import argparse
import re


def plain(text, logic_only):
    text = re.sub(r"^\s*`.*$", "", text, flags=re.M)
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
    modules = []
    for module in re.findall(r"\bmodule\b.*?\bendmodule\b", text, flags=re.S):
        driven = set(re.findall(r"\bassign\s+(\w+)\s*=", module))
        if logic_only and not driven:
            continue
        read = set(re.findall(r"\bassign\s+\w+\s*=\s*(\w+)\s*;", module))
        for name in driven - read:
            module = re.sub(r"\binout\s+" + name + r"\s*;", f"output {name};", module)
        for name in read - driven:
            module = re.sub(r"\binout\s+" + name + r"\s*;", f"input {name};", module)
        modules.append(module)
    return "\n\n".join(modules) + "\n"


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("kit_pads")
    parser.add_argument("output")
    parser.add_argument("--logic-only", action="store_true",
                        help="leave out cells without logic (supply, corner and filler pads)")
    args = parser.parse_args()
    with open(args.kit_pads) as handle:
        text = handle.read()
    with open(args.output, "w") as handle:
        handle.write(plain(text, args.logic_only))
