#!/usr/bin/env python3
"""Count the cells of a flat netlist or a DEF by kind, with their Liberty area."""

import argparse
import re
import sys
from collections import Counter

# fill, decap and tap cells are not counted
PHYSICAL_ONLY = re.compile(r"fill|decap|tap", re.IGNORECASE)


def read_liberty(paths):
    cells = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    name = match.group(1)
                    cells[name] = {"area": 0.0, "sequential": False, "inputs": 0, "functions": []}
                    continue
                if name is None:
                    continue
                cell = cells[name]
                match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if match and cell["area"] == 0.0:
                    cell["area"] = float(match.group(1))
                if re.match(r"\s*(ff|latch|ff_bank|latch_bank)\s*\(", line):
                    cell["sequential"] = True
                if re.match(r"\s*direction\s*:\s*\"?input", line):
                    cell["inputs"] += 1
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match:
                    cell["functions"].append(match.group(1).strip())
    return cells


def kind(master, cells):
    cell = cells.get(master)
    if cell is None:
        return "macro"
    if cell["sequential"]:
        return "flop"
    functions = cell["functions"]
    if cell["inputs"] == 0 and functions and all(f in ("0", "1", "1'b0", "1'b1") for f in functions):
        return "tie"
    if cell["inputs"] == 1 and len(functions) == 1 and re.fullmatch(r"\(?[A-Za-z_]\w*\)?", functions[0]):
        return "buffer"
    return "logic"


def verilog_instances(path):
    masters = []
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in keywords:
                masters.append(match.group(1))
    return masters


def def_instances(path):
    masters = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    masters.append(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--verilog")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--macro-lib", nargs="*", default=[])
    parser.add_argument("--csv", action="store_true", help="one line: cells, logic, buffers, ties, flops, macros, area")
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    macros = set(read_liberty(args.macro_lib))
    masters = verilog_instances(args.verilog) if args.verilog else def_instances(args.def_file)
    masters = [m for m in masters if not PHYSICAL_ONLY.search(m)]

    counts = Counter()
    area = 0.0
    macro_area = 0.0
    for master in masters:
        what = "macro" if master in macros else kind(master, cells)
        counts[what] += 1
        if what == "macro":
            continue
        area += cells[master]["area"]
    standard = sum(counts[k] for k in ("logic", "buffer", "tie", "flop"))
    logic = counts["logic"] + counts["flop"]
    if args.csv:
        print(f"{standard},{logic},{counts['buffer']},{counts['tie']},{counts['flop']},{counts['macro']},{area:.0f}")
        return 0
    rows = [
        ("standard cells", standard),
        ("logic cells (no buffers or ties)", logic),
        ("buffers", counts["buffer"]),
        ("ties", counts["tie"]),
        ("flops and latches", counts["flop"]),
        ("macros and blocks", counts["macro"]),
    ]
    for label, value in rows:
        print(f"{label:36s} {value:8d}")
    print(f"{'standard cell area (um2)':36s} {area:10.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
