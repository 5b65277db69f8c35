#!/usr/bin/env python3
"""Cut nets of a flat Verilog netlist into top-level inputs, dropping the cells that drive them."""

import argparse
import re
import sys

OUTPUT_PINS = ("X", "Y", "Q", "Q_N")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("nets", nargs="+")
    args = parser.parse_args()

    text = open(args.netlist).read()
    module = re.search(r"module\s+(\S+)\s*\((.*?)\);", text, re.S)
    if not module:
        sys.exit(f"cut_nets: no module header in {args.netlist}")

    # each instance statement: master, name and pin connections
    dropped = {}
    statements = re.finditer(r"\n(\s*)(\w+)\s+(\\\S+\s|\S+)\s*\((\s*\..*?)\);", text, re.S)
    spans = []
    for statement in statements:
        pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", statement.group(4)))
        for pin in OUTPUT_PINS:
            net = pins.get(pin, "").strip()
            if net in args.nets:
                if net in dropped:
                    sys.exit(f"cut_nets: {net} has several drivers")
                dropped[net] = statement.group(3).strip()
                spans.append(statement.span())
    missing = [net for net in args.nets if net not in dropped]
    if missing:
        sys.exit(f"cut_nets: no driver found for {' '.join(missing)}")

    for start, end in reversed(spans):
        text = text[:start] + text[end:]

    # the nets become ports; their wire declarations go
    for net in args.nets:
        declaration = re.compile(r"\n\s*wire\s+" + re.escape(net) + r"\s*;")
        if not declaration.search(text):
            sys.exit(f"cut_nets: no wire declaration of {net}")
        text = declaration.sub("\n input " + net + ";", text, count=1)
    text = text.replace(module.group(0), "module %s (%s,\n    %s);" % (
        module.group(1), module.group(2).rstrip(), ",\n    ".join(args.nets)), 1)

    open(args.output, "w").write(text)
    for net, cell in sorted(dropped.items()):
        print(f"cut {net}, driven by {cell}")


if __name__ == "__main__":
    main()
