#!/usr/bin/env python3
"""Small edits of a flat gate-level netlist: drop ports and instances, rewire a pin, swap one cell."""
import argparse
import re
import sys


def drop_ports(text, module, ports):
    header = re.compile(r"(module\s+" + re.escape(module) + r"\s*\()(.*?)(\)\s*;)", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"module {module} not found")
    names = [name.strip() for name in match.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"ports not in {module}: {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    text = text[:match.start()] + match.group(1) + ",\n    ".join(kept) + match.group(3) + text[match.end():]

    # The port becomes an internal wire, so its driver stays in place.
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"no output declaration for {port}")
    return text


def drop_instances(text, pattern):
    statement = re.compile(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_]\w*)\s*\(.*?\)\s*;[ \t]*\n", re.M | re.S)
    name = re.compile(pattern)
    dropped = []

    def drop(match):
        if name.fullmatch(match.group(1).lstrip("\\")):
            dropped.append(match.group(1))
            return ""
        return match.group(0)

    body_start = text.index(";", text.index("module")) + 1
    text = text[:body_start] + statement.sub(drop, text[body_start:])
    if not dropped:
        sys.exit(f"no instance matches {pattern}")
    print(f"dropped {len(dropped)} instances matching {pattern}", file=sys.stderr)
    return text


def instance_span(text, instance):
    head = re.compile(r"^\s*[A-Za-z_]\w*\s+" + re.escape(instance) + r"\s*\(", re.M)
    match = head.search(text)
    if not match:
        sys.exit(f"no instance {instance}")
    return match.end(), text.index(");", match.end())


def pin_span(text, start, end, pin):
    match = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(").search(text, start, end)
    if not match:
        sys.exit(f"no pin {pin} at {text[start:start + 40]!r}")
    depth, position = 1, match.end()
    while depth:
        if text[position] == "\\":
            position = re.compile(r"\s").search(text, position).end()
            continue
        depth += {"(": 1, ")": -1}.get(text[position], 0)
        position += 1
    return match.end(), position - 1


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def connect(text, target, sources):
    """Wire a pin to the nets on other instances' pins, in the order given (most significant first)."""
    nets = []
    for source in sources.split(","):
        instance, pin = source.rsplit(".", 1)
        start, end = instance_span(text, escape(instance))
        low, high = pin_span(text, start, end, pin)
        nets.append(text[low:high].strip())
    instance, pin = target.rsplit(".", 1)
    start, end = instance_span(text, escape(instance))
    low, high = pin_span(text, start, end, pin)
    value = nets[0] if len(nets) == 1 else "{" + ", ".join(nets) + "}"
    print(f"{target}: {text[low:high].strip()} -> {value}", file=sys.stderr)
    return text[:low] + value + text[high:]


def swap_cell(text, old_cell, new_cell, instance):
    pattern = re.compile(r"^(\s*)" + re.escape(old_cell) + r"(\s+)(\\?\S+)(\s*\()", re.M)
    for match in pattern.finditer(text):
        if instance is None or match.group(3) == instance:
            print(f"{match.group(3)}: {old_cell} -> {new_cell}", file=sys.stderr)
            return text[:match.start()] + match.group(1) + new_cell + match.group(2) + match.group(3) + match.group(4) + text[match.end():]
    sys.exit(f"no instance of {old_cell}" + (f" named {instance}" if instance else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--module", required=True)
    parser.add_argument("--drop-port", action="append", default=[], metavar="PORT")
    parser.add_argument("--drop-instance", action="append", default=[], metavar="REGEX",
                        help="instances to remove, by the whole name without escape")
    parser.add_argument("--connect", action="append", default=[], metavar="INSTANCE.PIN=INSTANCE.PIN,..",
                        help="wire a pin to the nets on the pins named")
    parser.add_argument("--swap", nargs=2, metavar=("OLD_CELL", "NEW_CELL"))
    parser.add_argument("--instance", help="instance to swap (default: the first of OLD_CELL)")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    if args.drop_port:
        text = drop_ports(text, args.module, args.drop_port)
    for pattern in args.drop_instance:
        text = drop_instances(text, pattern)
    for rule in args.connect:
        text = connect(text, *rule.split("=", 1))
    if args.swap:
        text = swap_cell(text, args.swap[0], args.swap[1], args.instance)
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
