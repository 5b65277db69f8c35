#!/usr/bin/env python3
"""Derive the partition and die outline from the scan-swapped cell areas, by the utilization rule."""

import argparse
import math
import re
import sys

ROW = 3.78
SITE = 0.48


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro is not None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def def_areas(path, sizes, blocks, skip):
    cells = 0.0
    macros = 0.0
    found = 0
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if not match:
                    continue
                master = match.group(2)
                if master in skip:
                    continue
                if master not in sizes:
                    sys.exit(f"outline: {master} in {path} has no LEF size")
                width, height = sizes[master]
                found += 1
                if master in blocks:
                    macros += width * height
                else:
                    cells += width * height
    if found == 0:
        sys.exit(f"outline: no components in {path}")
    return cells, macros


def floor_to(value, step):
    return math.floor(value / step + 1e-9) * step


def ceil_to(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--memories", nargs="+", required=True, help="memory masters")
    parser.add_argument("--partition-master", default="praia_quad")
    parser.add_argument("--partition-utilization", type=float, default=0.53)
    parser.add_argument("--west-utilization", type=float, default=0.54)
    parser.add_argument("--partitions", type=int, default=4)
    parser.add_argument("--channel", type=float, default=29.76)
    parser.add_argument("--margin-x", type=float, default=5.28)
    parser.add_argument("--margin-y", type=float, default=3.78)
    parser.add_argument("--aspect", type=float, default=5.0)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    for memory in args.memories:
        if memory not in sizes:
            sys.exit(f"outline: memory {memory} has no LEF size")
    blocks = set(args.memories)
    part_cells, part_macros = def_areas(args.partition_def, sizes, blocks, set())
    top_cells, top_macros = def_areas(args.top_def, sizes, blocks, {args.partition_master})

    # the partition's core area is fixed by its utilization; its height follows from the strip
    part_core_area = (part_cells + part_macros) / args.partition_utilization
    west_area = (top_cells + top_macros) / args.west_utilization
    best = None
    for rows in range(150, 600):
        core_height = rows * ROW
        die_height = core_height + 2 * args.margin_y
        core_width = ceil_to(part_core_area / core_height, SITE)
        part_width = core_width + 2 * args.margin_x
        west_width = ceil_to(west_area / die_height, SITE)
        die_width = west_width + args.partitions * (part_width + args.channel)
        ratio = die_width / die_height
        if best is None or abs(ratio - args.aspect) < abs(best["ratio"] - args.aspect):
            best = dict(rows=rows, core_height=core_height, die_height=die_height, core_width=core_width,
                        part_width=part_width, west_width=west_width, die_width=die_width, ratio=ratio)

    b = best
    print(f"partition cells          {part_cells:12,.0f} um2")
    print(f"partition memories       {part_macros:12,.0f} um2")
    print(f"partition core at {100 * args.partition_utilization:.0f}%     {part_core_area:12,.0f} um2")
    print(f"core rows                {b['rows']:12d}")
    print(f"partition core           {b['core_width']:12.2f} x {b['core_height']:.2f} um")
    print(f"partition outline        {b['part_width']:12.2f} x {b['die_height']:.2f} um")
    print(f"partition utilization    {100 * (part_cells + part_macros) / (b['core_width'] * b['core_height']):12.1f} %")
    print(f"top cells                {top_cells:12,.0f} um2")
    print(f"top memory               {top_macros:12,.0f} um2")
    print(f"west end                 {b['west_width']:12.2f} um")
    print(f"west end utilization     {100 * (top_cells + top_macros) / (b['west_width'] * b['die_height']):12.1f} %")
    print(f"die                      {b['die_width']:12.2f} x {b['die_height']:.2f} um, {b['ratio']:.2f} : 1")
    print(f"die area                 {b['die_width'] * b['die_height']:12,.0f} um2")
    print(f"partition area           {b['part_width'] * b['die_height']:12,.0f} um2")


if __name__ == "__main__":
    main()
