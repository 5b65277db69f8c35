#!/usr/bin/env python3

import re
import sys


def drop_ports(text, ports):
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit("drop_ports.py: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit("drop_ports.py: no port " + " ".join(missing))
    kept = ", ".join(name for name in names if name not in ports)
    text = text[: header.start(1)] + kept + text[header.end(1):]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: match.group(1) + "wire" + match.group(2) + port + ";", text, count=1)
        if count != 1:
            sys.exit("drop_ports.py: no output declaration of " + port)
    return text


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: drop_ports.py NETLIST OUTPUT [PORT..]")
    with open(sys.argv[1]) as source:
        text = source.read()
    with open(sys.argv[2], "w") as output:
        output.write(drop_ports(text, sys.argv[3:]))


if __name__ == "__main__":
    main()
