#!/usr/bin/env python3
"""Count the placed cells of a level by unit and kind, from its DEF."""

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict

PHYSICAL_ONLY = re.compile(r"fill|decap|tap", re.IGNORECASE)
KINDS = ("flop", "latch", "logic", "buffer", "clock", "tie", "diode")

PHY_UNITS = (
    ("u_rx_clock_ctrl", "rx clock control"),
    ("u_rx_decoder", "rx decoder"),
    ("u_elastic_buffer", "elastic buffer"),
    ("u_align_inserter", "align inserter"),
    ("u_open_parser", "open parser"),
    ("u_conn_fsm", "connection FSM"),
    ("u_tx_scheduler", "tx scheduler"),
)

TOP_UNITS = (
    ("u_ahb_regs", "AHB registers"),
    ("u_err_counters", "error counters"),
    ("u_open_arbiter", "open arbiter"),
    ("u_restart_seq", "restart sequencer"),
    ("u_ring_head", "ring head"),
    ("u_ring_turn", "ring turn"),
)

# cells that the flow adds after synthesis, by the names that its commands give them
ADDED = (
    (re.compile(r"^(rebuffer|fanout|load_slew|max_cap|wire|split|gate_clone|clone)\d"), "repair buffers"),
    (re.compile(r"^(input|output)\d+$|^port_buffer_"), "port buffers"),
    (re.compile(r"^hold\d"), "hold buffers"),
    (re.compile(r"^(clkbuf|clkload|clkinv|clone_clk|cts_|core_(delay|leaf|root|tap|trunk)_)"), "clock tree buffers"),
    (re.compile(r"^scan_lockup_\d+_\d+$"), "scan lock-up latches"),
    (re.compile(r"^scan_enable_\d+_\d+$"), "scan enable tree"),
    (re.compile(r"^street_"), "street repeaters"),
    (re.compile(r"^(input_diode_|ANTENNA)"), "antenna diodes"),
)

# flop and latch pins that carry no data of the unit
CONTROL_PINS = {"CLK", "GATE", "GATE_N", "RESET_B", "SET_B", "SCD", "SCE", "A_CLK", "B_CLK", "A_BIST_CLK", "B_BIST_CLK"}


def unit_of_name(level, name):
    if level == "praia_quad":
        match = re.match(r"g_phy\[(\d+)\]\.u_phy\.(\w+)", name)
        if match:
            for prefix, label in PHY_UNITS:
                if match.group(2) == prefix:
                    return f"phy {match.group(1)}: {label}"
            return f"phy {match.group(1)}: phy wrapper"
        if name.startswith("u_ring_node."):
            return "ring node"
        if name.startswith("u_reset_sync."):
            return "reset synchronizer"
        return None
    if re.search(r"(^|\.)u_reset_sync\.", name):
        return "reset synchronizers"
    for prefix, label in TOP_UNITS:
        if name.startswith(prefix + "."):
            return label
    if re.match(r"(u_core_clock_mux|u_hclk_mux)\.", name):
        return "the rest"
    return None


def read_liberty(paths):
    cells = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    name = match.group(1)
                    cells[name] = {"kind": None, "inputs": 0, "functions": []}
                    continue
                if name is None:
                    continue
                cell = cells[name]
                if re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                    cell["kind"] = "clock"
                elif re.match(r"\s*(ff|ff_bank)\s*\(", line) and cell["kind"] is None:
                    cell["kind"] = "flop"
                elif re.match(r"\s*(latch|latch_bank)\s*\(", line) and cell["kind"] is None:
                    cell["kind"] = "latch"
                if re.match(r"\s*direction\s*:\s*\"?input", line):
                    cell["inputs"] += 1
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match:
                    cell["functions"].append(match.group(1).replace(" ", ""))
    for cell in cells.values():
        if cell["kind"]:
            continue
        functions = cell["functions"]
        if cell["inputs"] == 0 and functions and all(f in ("0", "1", "1'b0", "1'b1") for f in functions):
            cell["kind"] = "tie"
        elif cell["inputs"] == 1 and len(functions) == 1 and re.fullmatch(r"\(?!?\(?[A-Za-z_]\w*\)?\)?", functions[0]):
            cell["kind"] = "buffer"
        else:
            cell["kind"] = "logic"
    return cells


def read_lef_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][re.sub(r"\[\d+\]$", "", pin)] = words[1].lower()
    return directions


def read_def(path):
    design = None
    components = {}
    nets = []
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            if section is None:
                match = re.match(r"DESIGN\s+(\S+)", line)
                if match:
                    design = match.group(1)
                if line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("NETS"):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", text)
                if match:
                    components[match.group(1).replace("\\", "")] = match.group(2)
            else:
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])
                nets.append([(inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in pins])
    return design, components, nets


class Level:

    def __init__(self, design, components, nets, cells, directions):
        self.design = design
        self.masters = components
        self.cells = cells
        self.directions = directions
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        missing = sorted({inst for pins in nets for inst, _ in pins if inst != "PIN" and inst not in components})
        if missing:
            raise SystemExit(f"nets name {len(missing)} instances that are not components, such as {missing[0]}")
        for pins in nets:
            sources = [(inst, pin) for inst, pin in pins if self.direction(inst, pin) == "output"]
            sinks = [(inst, pin) for inst, pin in pins if self.direction(inst, pin) == "input"]
            for inst, _ in sources:
                self.loads[inst].extend(sinks)
            for inst, _ in sinks:
                self.drivers[inst].extend(sources)

    def direction(self, inst, pin):
        if inst == "PIN":
            return None
        pin = re.sub(r"\[\d+\]$", "", pin)
        return self.directions.get(self.masters[inst], {}).get(pin)

    def kind(self, inst):
        master = self.masters[inst]
        if re.search(r"(clock_mux|clock_gate|hclk_mux)\.u_cell$", inst):
            return "clock"
        if "antenna" in master:
            return "diode"
        if master in self.cells:
            return self.cells[master]["kind"]
        return "macro"


def attribute(level, seeds, transparent):
    # weights fall by half a cell level, so the nearest registers decide
    forward = {}
    backward = {}
    control = {}

    def cone(inst, table, neighbours, endpoint):
        stack = [(inst, False)]
        while stack:
            node, expanded = stack.pop()
            if node in table and table[node] is not None:
                continue
            if not expanded:
                table[node] = None
                stack.append((node, True))
                for other, pin in neighbours[node]:
                    if other in transparent and other not in table:
                        stack.append((other, False))
                continue
            score = Counter()
            for other, pin in neighbours[node]:
                if other in seeds:
                    if endpoint(other, pin):
                        score[seeds[other]] += 1.0
                elif other in transparent and table.get(other):
                    for unit, weight in table[other].items():
                        score[unit] += 0.5 * weight
            total = sum(score.values())
            table[node] = Counter({u: w / total for u, w in score.items()}) if total else Counter()

    def data_sink(inst, pin):
        return pin not in CONTROL_PINS

    def any_pin(inst, pin):
        return True

    units = {}
    for inst in transparent:
        cone(inst, forward, level.loads, data_sink)
        score = forward[inst]
        if not score:
            cone(inst, backward, level.drivers, any_pin)
            score = backward[inst]
        if not score:
            cone(inst, control, level.loads, any_pin)
            score = control[inst]
        if score:
            units[inst] = max(sorted(score), key=lambda unit: score[unit])
    return units


def count(def_path, cells, directions):
    design, components, nets = read_def(def_path)
    if not components:
        raise SystemExit(f"{def_path}: no components")
    level = Level(design, components, nets, cells, directions)

    rows = {}
    seeds = {}
    transparent = set()
    unknown = sorted({m for m in components.values() if m not in cells and not level.directions.get(m)})
    if unknown:
        raise SystemExit(f"{def_path}: masters in neither Liberty nor LEF: {' '.join(unknown)}")
    for inst, master in components.items():
        if PHYSICAL_ONLY.search(master):
            continue
        kind = level.kind(inst)
        if kind == "macro":
            unit = unit_of_name(design, inst)
            if unit:
                seeds[inst] = unit
            continue
        added = next((label for pattern, label in ADDED if pattern.search(inst)), None)
        if added:
            rows[inst] = ("placement: " + added, kind)
            if kind not in ("flop", "latch"):
                transparent.add(inst)
            continue
        unit = unit_of_name(design, inst)
        if unit and kind != "tie":
            seeds[inst] = unit
            rows[inst] = (unit, kind)
        elif kind in ("flop", "latch"):
            # a register outside every unit is reported, never guessed from its neighbours
            rows[inst] = (None, kind)
        else:
            transparent.add(inst)
            rows[inst] = (None, kind)

    found = attribute(level, seeds, transparent)

    for inst, (unit, kind) in rows.items():
        if unit is None and kind != "tie" and inst in found:
            rows[inst] = (found[inst], kind)

    # a tie belongs to the unit of the pin that it holds
    for inst, (unit, kind) in rows.items():
        if kind != "tie":
            continue
        loads = Counter()
        for other, _ in level.loads[inst]:
            if other in rows:
                loads[rows[other][0]] += 1
            elif other in seeds:
                loads[seeds[other]] += 1
            elif design == "praia_ll":
                # the partitions' quad_id pins
                loads["the rest"] += 1
        loads.pop(None, None)
        rows[inst] = (loads.most_common(1)[0][0] if loads else None, kind)

    unclassified = sorted(f"{inst} {components[inst]}" for inst, (unit, _) in rows.items() if unit is None)
    return design, rows, unclassified


def summary(rows, merge_phys):
    table = defaultdict(Counter)
    for inst, (unit, kind) in rows.items():
        if merge_phys:
            unit = re.sub(r"^phy \d+: ", "phy: ", unit)
        table[unit][kind] += 1
    return table


def order(unit):
    phy_labels = [label for _, label in PHY_UNITS] + ["phy wrapper"]
    top_labels = [label for _, label in TOP_UNITS] + ["reset synchronizers", "the rest"]
    match = re.match(r"phy(?: (\d+))?: (.*)", unit)
    if unit.startswith("phy"):
        return (0, int(match.group(1) or 0), phy_labels.index(match.group(2)), unit)
    if unit in ("ring node", "reset synchronizer"):
        return (1, 0, 0, unit)
    if unit in top_labels:
        return (2, top_labels.index(unit), 0, unit)
    return (3, 0, 0, unit)


def registers(rows, unit):
    names = Counter()
    for inst, (owner, kind) in rows.items():
        if owner != unit or kind not in ("flop", "latch"):
            continue
        name = re.sub(r"\$.*$", "", inst)
        name = re.sub(r"^g_phy\[\d+\]\.u_phy\.", "", name)
        names[re.sub(r"\[\d+\]", "[]", name)] += 1
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--each-phy", action="store_true")
    parser.add_argument("--registers", metavar="UNIT")
    parser.add_argument("--csv")
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    directions = read_lef_directions(args.lef)
    design, rows, unclassified = count(args.def_file, cells, directions)
    if unclassified:
        print(f"{args.def_file}: {len(unclassified)} cells in no unit:", file=sys.stderr)
        for line in unclassified:
            print(f"  {line}", file=sys.stderr)
        return 1

    if args.registers:
        for name, number in sorted(registers(rows, args.registers).items()):
            print(f"{number:6d}  {name}")
        return 0

    table = summary(rows, not args.each_phy)
    header = ("unit",) + KINDS + ("total",)
    lines = []
    for unit in sorted(table, key=order):
        counts = table[unit]
        lines.append((unit,) + tuple(counts[k] for k in KINDS) + (sum(counts.values()),))
    totals = Counter()
    for counts in table.values():
        totals.update(counts)
    lines.append(("all",) + tuple(totals[k] for k in KINDS) + (sum(totals.values()),))

    print(f"{design}  {args.def_file}")
    print(f"{header[0]:34s}" + "".join(f"{h:>8s}" for h in header[1:]))
    for line in lines:
        print(f"{line[0]:34s}" + "".join(f"{v:8d}" for v in line[1:]))
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(header)
            writer.writerows(lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
