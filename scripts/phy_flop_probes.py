#!/usr/bin/env python3
"""Write a testbench include that reads every phy flop of the routed tile by its hierarchical name."""

import argparse
import re
import sys
from collections import Counter

# registers of a phy that have no reset in the RTL, with their width in bits
UNRESET_REGISTERS = {
    "u_rx_decoder.decoded_data": 32,
    "u_rx_decoder.write_data": 32,
    "u_elastic_buffer.primitive_flag": 256,
    "u_elastic_buffer.event_memory": 16,
    "u_align_inserter.read_k_stage": 1,
    "u_align_inserter.capture_data": 32,
    "u_align_inserter.capture_k": 1,
    "u_align_inserter.hold_data": 128,
    "u_align_inserter.hold_k": 4,
    "u_tx_scheduler.queue_data": 256,
    "u_tx_scheduler.queue_k": 8,
}

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
PHY_FLOP = re.compile(r"g_phy\[(\d+)\]\.u_phy\.(.+)")
QUAD_INSTANCE = re.compile(r"g_quad\[(\d+)\]")


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        sys.exit(f"phy_flop_probes: {error}")


def reference(name):
    return name + " " if name.startswith("\\") else name


def plain(name):
    return name[1:] if name.startswith("\\") else name


def register(path):
    # synthesis appends the flop's kind after a dollar sign
    base = path.split("$", 1)[0]
    kind = re.sub(r"(\[\d+\])+$", "", base)
    return kind, base[len(kind):]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="top netlist, Verilog")
    parser.add_argument("--partition", required=True, help="partition netlist, Verilog")
    parser.add_argument("--output", required=True)
    parser.add_argument("--scope", default="dut", help="the top's instance in the testbench")
    parser.add_argument("--flop-cells", default=r"sg13g2_s?df\w*", help="pattern of the flop cells' names")
    parser.add_argument("--phys", type=int, default=16)
    parser.add_argument("--lanes", type=int, default=4, help="phys in a partition")
    args = parser.parse_args()

    partition_text = read(args.partition)
    modules = re.findall(r"^\s*module\s+(\w+)", partition_text, re.M)
    if len(modules) != 1:
        sys.exit(f"phy_flop_probes: {args.partition} has {len(modules)} modules, expected one")
    partition = modules[0]

    # the partition's instances in the top
    quads = {}
    for cell, name in INSTANCE.findall(read(args.top)):
        if cell != partition:
            continue
        index = QUAD_INSTANCE.search(name)
        if not index:
            sys.exit(f"phy_flop_probes: no partition number in {plain(name)}")
        if int(index.group(1)) in quads:
            sys.exit(f"phy_flop_probes: two instances of {partition} numbered {index.group(1)}")
        quads[int(index.group(1))] = name
    if sorted(quads) != list(range(args.phys // args.lanes)):
        sys.exit(f"phy_flop_probes: instances {sorted(quads)} of {partition} in {args.top}, "
                 f"{args.phys // args.lanes} expected")

    # the phys' flops in the partition
    flop_cell = re.compile(args.flop_cells + "$")
    flops = []
    for cell, name in INSTANCE.findall(partition_text):
        if not flop_cell.match(cell):
            continue
        phy = PHY_FLOP.match(plain(name))
        if not phy:
            continue
        lane = int(phy.group(1))
        if lane >= args.lanes:
            sys.exit(f"phy_flop_probes: phy {lane} in {plain(name)} is beyond {args.lanes} a partition")
        kind, bit = register(phy.group(2))
        flops.append((lane, kind, bit, name))
    flops.sort(key=lambda flop: (flop[0], flop[1], [int(index) for index in re.findall(r"\d+", flop[2])]))

    # the list must name registers that are there, at their full width in every phy
    per_phy = Counter(lane for lane, _, _, _ in flops)
    unreset = Counter((lane, kind) for lane, kind, _, _ in flops if kind in UNRESET_REGISTERS)
    problems = []
    for lane in range(args.lanes):
        if per_phy[lane] == 0:
            problems.append(f"phy {lane} has no flops")
        for kind, width in UNRESET_REGISTERS.items():
            if unreset[lane, kind] != width:
                problems.append(f"phy {lane}: {kind} has {unreset[lane, kind]} flops, {width} expected")
    if problems:
        sys.exit("\n".join("phy_flop_probes: " + problem for problem in problems))

    lines = []
    for quad, instance in sorted(quads.items()):
        for lane, kind, bit, name in flops:
            by_design = int(kind in UNRESET_REGISTERS)
            lines.append(f'    note_flop({args.lanes * quad + lane}, {quad}, {by_design}, "{kind}", "{bit}", '
                         f"{args.scope}.{reference(instance)}.{reference(name)}.Q);")
    design_total = sum(UNRESET_REGISTERS.values()) * args.phys

    with open(args.output, "w") as output:
        output.write(f"  localparam int PHY_FLOPS = {len(lines)};\n")
        output.write(f"  localparam int PHY_DESIGN_FLOPS = {design_total};\n\n")
        output.write("  function automatic void scan_phy_flops();\n")
        output.write("\n".join(lines) + "\n")
        output.write("  endfunction\n")

    registers = len({kind for _, kind, _, _ in flops})
    print(f"{args.output}: {len(lines)} flops of {registers} registers in {args.phys} phys, {len(quads)} instances "
          f"of {partition}, {design_total} of them without a reset by design")


if __name__ == "__main__":
    main()
