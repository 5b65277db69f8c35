#!/usr/bin/env python3
"""Find asynchronous reset edges that reach logic of another clock domain."""

import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

USAGE = """%(prog)s DESIGN_JSON --liberty LIB [--liberty LIB ...] [--reset PORT=CLOCK ...]
       [--constant PORT=VALUE ...] [--root DIR] [--work DIR] [--netlist YOSYS_JSON]

Clocks: the clock pin of every flop, latch, clock gate and memory port is traced back
through the clock gate wrapper (sg13g2_slgcp_1, CLK to GCLK) and the clock mux wrapper
(sg13g2_mux2_1, the input that the constant select picks) to a clock port: core_clk, hclk,
phy_rx_clk_N or scan_clk. The constants default to test_mode=0 and scan_en=0, the
functional mode; in test mode every register runs on scan_clk.

Resets: a reset belongs to the clock of the flops that drive it through logic, or to the
clock that --reset names for a port. Any other reset port is asynchronous to every clock.

Paths: a flop whose reset or set belongs to another clock than a register that its output
reaches through logic moves that register's input at any time, unless the same assertion
resets the register too (for a clock gate, every register behind it). Such a flop is
listed when it reaches more than one register so, or one that is not a synchronizer's
first stage fed directly. Exit 0 with no path, 1 with paths, 2 when the check cannot run."""

CLOCK_PORT = re.compile(r"^(core_clk|hclk|phy_rx_clk_\d+|scan_clk)$")
CLOCK_GATES = {"sg13g2_slgcp_1": ("CLK", "GCLK")}
CLOCK_MUXES = {"sg13g2_mux2_1": ("A0", "A1", "S", "X")}
MACRO = re.compile(r"^RM_IHPSG13_")

GATES = {
    "$_BUF_": lambda v: v["A"],
    "$_NOT_": lambda v: None if v["A"] is None else 1 - v["A"],
    "$_AND_": lambda v: 0 if 0 in (v["A"], v["B"]) else (1 if v["A"] == v["B"] == 1 else None),
    "$_OR_": lambda v: 1 if 1 in (v["A"], v["B"]) else (0 if v["A"] == v["B"] == 0 else None),
    "$_XOR_": lambda v: None if None in (v["A"], v["B"]) else v["A"] ^ v["B"],
    "$_MUX_": lambda v: mux_value(v["A"], v["B"], v["S"]),
}


class CheckError(Exception):
    pass


def mux_value(low, high, select):
    if select == 0:
        return low
    if select == 1:
        return high
    return low if low == high else None


def fail(message):
    raise CheckError(message)


def run_yosys(design, root, liberty, constants, work):
    os.makedirs(work, exist_ok=True)
    top = design["top"]
    files = [os.path.join(root, name) for name in design["files"]]
    for path in files + liberty:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    netlist = os.path.join(work, f"{top}.json")
    commands = [f"read_liberty -lib {path}" for path in liberty]
    commands += [
        f"read_slang --top {top} " + " ".join(files),
        f"hierarchy -top {top}",
        "proc",
        "flatten",
    ]
    for port, value in constants.items():
        commands += [f"delete -port {top}/{port}", f"connect -set {port} 1'b{value}"]
    commands += [
        "opt_expr",
        "opt_clean",
        "opt_dff -nodffe -nosdff",
        "techmap",
        "opt_expr",
        "opt_clean",
        f"write_json {netlist}",
    ]
    script = os.path.join(work, f"{top}.ys")
    with open(script, "w") as handle:
        handle.write("\n".join(commands) + "\n")
    log = os.path.join(work, f"{top}.log")
    if os.path.exists(netlist):
        os.remove(netlist)
    with open(log, "w") as handle:
        status = subprocess.run(["yosys", "-q", "-s", script], stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(netlist):
        with open(log) as handle:
            tail = handle.read().splitlines()[-5:]
        fail(f"yosys exited {status}, see {log}: " + " / ".join(tail))
    return netlist


def parse_sequential(kind):
    # Yosys fine-grained flops and latches: clock pin, asynchronous pins with their asserted level
    match = re.match(r"^\$_(DFF|DFFE|DFFSR|DFFSRE|ALDFF|ALDFFE|SDFF|SDFFE|SDFFCE|DLATCH|DLATCHSR)_([NP01]+)_$", kind)
    if not match:
        return None
    family, letters = match.groups()
    level = lambda letter: 1 if letter == "P" else 0
    clock = "E" if family.startswith("DLATCH") else "C"
    asynchronous = {}
    value = {}
    if family in ("DFF", "DFFE", "DLATCH") and len(letters) >= 3:
        asynchronous["R"] = level(letters[1])
        value["R"] = int(letters[2])
    elif family in ("DFFSR", "DFFSRE", "DLATCHSR"):
        asynchronous["S"] = level(letters[1])
        asynchronous["R"] = level(letters[2])
        value = {"S": 1, "R": 0}
    elif family in ("ALDFF", "ALDFFE"):
        asynchronous["L"] = level(letters[1])
        value["L"] = "AD"
    return clock, asynchronous, value


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            modules = json.load(handle)["modules"]
        if top not in modules:
            fail(f"no module {top} in {path}")
        module = modules[top]
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.driver = {}
        self.loads = defaultdict(list)
        self.names = {}
        self.sequential = {}
        for port, info in self.ports.items():
            for bit in info["bits"]:
                if info["direction"] == "input" and isinstance(bit, int):
                    self.driver[bit] = ("port", port)
        for name, cell in self.cells.items():
            kind = cell["type"]
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if pin not in directions:
                    fail(f"cell {name} ({kind}) has no direction for pin {pin}")
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions[pin] == "output":
                        self.driver[bit] = ("cell", name, pin)
                    else:
                        self.loads[bit].append((name, pin))
            self.classify(name, cell)
        # a bit is named by its shortest alias, and the deepest other one beside it
        aliases = defaultdict(list)
        for name, info in module["netnames"].items():
            width = len(info["bits"])
            offset = info.get("offset", 0)
            upto = info.get("upto", 0)
            for index, bit in enumerate(info["bits"]):
                if isinstance(bit, int):
                    label = name if width == 1 else f"{name}[{offset + (width - 1 - index if upto else index)}]"
                    aliases[bit].append((info.get("hide_name", 0), width != 1, name.count("."), len(name), label))
        for bit, found in aliases.items():
            found.sort()
            label = found[0][4]
            leaf = lambda text: text.rsplit(".", 1)[-1].split("[")[0]
            others = [entry for entry in found if not entry[0] and leaf(entry[4]) != leaf(label)]
            if others:
                deepest = max(others, key=lambda entry: (entry[2], not entry[1]))
                label += f" ({deepest[4]})"
            self.names[bit] = label

    def classify(self, name, cell):
        kind = cell["type"]
        pins = cell["connections"]
        directions = cell["port_directions"]
        parsed = parse_sequential(kind)
        if parsed:
            clock, asynchronous, value = parsed
            data = [pin for pin in pins if directions[pin] == "input" and pin != clock and pin not in asynchronous]
            self.sequential[name] = {
                "kind": "latch" if kind.startswith("$_DLATCH") else "flop",
                "ports": {"": (clock, data, ["Q"])},
                "async": asynchronous,
                "value": value,
            }
        elif kind in CLOCK_GATES:
            clock, gated = CLOCK_GATES[kind]
            data = [pin for pin in pins if directions[pin] == "input" and pin != clock]
            self.sequential[name] = {"kind": "gate", "ports": {"": (clock, data, [])}, "gated": gated,
                                     "async": {}, "value": {}}
        elif MACRO.match(kind):
            ports = {}
            for pin in pins:
                prefix = pin.split("_", 1)[0]
                ports.setdefault(prefix, (f"{prefix}_CLK", [], []))
            for pin in pins:
                prefix = pin.split("_", 1)[0]
                clock, data, outputs = ports[prefix]
                if pin == clock or "BIST" in pin:
                    continue
                (outputs if directions[pin] == "output" else data).append(pin)
            self.sequential[name] = {"kind": "memory", "ports": ports, "async": {}, "value": {}}
        elif kind in CLOCK_MUXES or kind in GATES:
            pass
        elif kind.startswith("$"):
            fail(f"cell {name} of type {kind} is not handled")
        else:
            fail(f"cell {name} of type {kind} is neither a kit clock cell nor a memory")

    def name(self, bit):
        source = self.driver.get(bit)
        if source and source[0] == "port":
            bits = self.ports[source[1]]["bits"]
            return source[1] if len(bits) == 1 else f"{source[1]}[{bits.index(bit)}]"
        return self.names.get(bit, f"net {bit}")

    def bits(self, cell, pin):
        return self.cells[cell]["connections"].get(pin, [])


class Analysis:
    def __init__(self, netlist, reset_clocks):
        self.netlist = netlist
        self.reset_clocks = reset_clocks
        self.clock_memo = {}
        self.domain_memo = {}
        self.assert_memo = {}
        self.element_clock = {}
        self.gated_loads = defaultdict(list)
        for name, element in netlist.sequential.items():
            for port, (clock, _, _) in element["ports"].items():
                bits = netlist.bits(name, clock)
                if len(bits) != 1:
                    fail(f"{name} has no single clock pin {clock}")
                self.element_clock[(name, port)] = self.trace_clock(bits[0], name)
        for name, element in netlist.sequential.items():
            for port, (clock, _, _) in element["ports"].items():
                bit = netlist.bits(name, clock)[0]
                source = netlist.driver.get(bit)
                if source and source[0] == "cell" and netlist.sequential.get(source[1], {}).get("kind") == "gate":
                    self.gated_loads[source[1]].append((name, port))
        self.reset_cone = self.cone_of_resets()

    def trace_clock(self, bit, element):
        if bit in self.clock_memo:
            return self.clock_memo[bit]
        netlist = self.netlist
        source = netlist.driver.get(bit)
        if source is None:
            fail(f"clock of {element} is undriven")
        if source[0] == "port":
            if not CLOCK_PORT.match(source[1]):
                fail(f"clock of {element} comes from port {source[1]}, which is no clock port")
            clock = source[1]
        else:
            cell = netlist.cells[source[1]]
            kind = cell["type"]
            if kind in CLOCK_GATES and source[2] == CLOCK_GATES[kind][1]:
                clock = self.trace_clock(netlist.bits(source[1], CLOCK_GATES[kind][0])[0], element)
            elif kind in CLOCK_MUXES:
                low, high, select, _ = CLOCK_MUXES[kind]
                choice = netlist.bits(source[1], select)[0]
                if choice not in ("0", "1"):
                    fail(f"clock mux {source[1]} on the clock of {element} has no constant select")
                clock = self.trace_clock(netlist.bits(source[1], high if choice == "1" else low)[0], element)
            elif kind == "$_BUF_":
                clock = self.trace_clock(netlist.bits(source[1], "A")[0], element)
            else:
                fail(f"clock of {element} is driven by {source[1]} ({kind}), neither clock gate nor clock mux")
        self.clock_memo[bit] = clock
        return clock

    def reset_domain(self, bit):
        # the clocks of the flops and ports that drive a reset net through logic
        if bit in self.domain_memo:
            return self.domain_memo[bit]
        netlist = self.netlist
        found = set()
        stack = [bit]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or not isinstance(current, int):
                continue
            seen.add(current)
            source = netlist.driver.get(current)
            if source is None:
                fail(f"reset net {netlist.name(bit)} has an undriven bit")
            if source[0] == "port":
                found.add(self.reset_clocks.get(source[1], f"{source[1]} (asynchronous)"))
            elif source[1] in netlist.sequential:
                element = netlist.sequential[source[1]]
                port = next(p for p, (_, _, outputs) in element["ports"].items() if source[2] in outputs)
                found.add(self.element_clock[(source[1], port)])
            else:
                for pin, direction in netlist.cells[source[1]]["port_directions"].items():
                    if direction == "input":
                        stack.extend(netlist.bits(source[1], pin))
        self.domain_memo[bit] = frozenset(found)
        return self.domain_memo[bit]

    def cone_of_resets(self):
        # every bit that can move an asynchronous pin, through logic and through other flops' resets
        netlist = self.netlist
        stack = []
        for name, element in netlist.sequential.items():
            for pin in element["async"]:
                stack.extend(netlist.bits(name, pin))
                if element["value"].get(pin) == "AD":
                    stack.extend(netlist.bits(name, "AD"))
        cone = set()
        while stack:
            bit = stack.pop()
            if not isinstance(bit, int) or bit in cone:
                continue
            cone.add(bit)
            source = netlist.driver.get(bit)
            if source is None or source[0] == "port":
                continue
            element = netlist.sequential.get(source[1])
            if element is not None:
                for pin in element["async"]:
                    stack.extend(netlist.bits(source[1], pin))
                    if element["value"].get(pin) == "AD":
                        stack.extend(netlist.bits(source[1], "AD"))
                continue
            for pin, direction in netlist.cells[source[1]]["port_directions"].items():
                if direction == "input":
                    stack.extend(netlist.bits(source[1], pin))
        return cone

    def asserted(self, bit, level):
        # values in the reset cone while one reset net is held at its asserted level
        key = (bit, level)
        if key in self.assert_memo:
            return self.assert_memo[key]
        netlist = self.netlist
        values = {bit: level}
        work = [bit]
        while work:
            current = work.pop()
            for name, _ in netlist.loads.get(current, []):
                cell = netlist.cells[name]
                element = netlist.sequential.get(name)
                outputs = {}
                if element is not None:
                    if not element["async"]:
                        continue
                    result = None
                    for pin, active in element["async"].items():
                        pin_value = self.value(values, netlist.bits(name, pin)[0])
                        if pin_value == active:
                            result = element["value"][pin]
                            if result == "AD":
                                result = self.value(values, netlist.bits(name, "AD")[0])
                            break
                    outputs["Q"] = result
                elif cell["type"] in GATES:
                    inputs = {pin: self.value(values, bits[0]) for pin, bits in cell["connections"].items()
                              if cell["port_directions"][pin] == "input"}
                    outputs["Y"] = GATES[cell["type"]](inputs)
                elif cell["type"] in CLOCK_MUXES:
                    low, high, select, out = CLOCK_MUXES[cell["type"]]
                    pick = lambda pin: self.value(values, netlist.bits(name, pin)[0])
                    outputs[out] = mux_value(pick(low), pick(high), pick(select))
                for pin, result in outputs.items():
                    out_bit = netlist.bits(name, pin)[0]
                    if result is None or out_bit not in self.reset_cone or values.get(out_bit) == result:
                        continue
                    values[out_bit] = result
                    work.append(out_bit)
        self.assert_memo[key] = values
        return values

    @staticmethod
    def value(values, bit):
        if bit in ("0", "1"):
            return int(bit)
        return values.get(bit)

    def held(self, values, name, port, depth=0):
        # a destination that the same assertion resets, or a clock gate whose registers it all resets
        netlist = self.netlist
        element = netlist.sequential[name]
        if element["kind"] == "gate":
            loads = self.gated_loads.get(name, [])
            return bool(loads) and depth < 8 and all(self.held(values, load, lport, depth + 1)
                                                      for load, lport in loads)
        for pin, active in element["async"].items():
            if self.value(values, netlist.bits(name, pin)[0]) == active:
                return True
        return False

    def destinations(self, start):
        # sequential inputs reached from one bit through logic: {(element, port): direct}
        netlist = self.netlist
        found = {}
        seen = {start}
        stack = [start]
        while stack:
            bit = stack.pop()
            for name, pin in netlist.loads.get(bit, []):
                element = netlist.sequential.get(name)
                if element is not None:
                    for port, (clock, data, _) in element["ports"].items():
                        if pin in data or pin == clock:
                            key = (name, port)
                            found[key] = found.get(key, False) or bit == start
                    continue
                cell = netlist.cells[name]
                for out_pin, direction in cell["port_directions"].items():
                    if direction != "output":
                        continue
                    for out_bit in netlist.bits(name, out_pin):
                        if isinstance(out_bit, int) and out_bit not in seen:
                            seen.add(out_bit)
                            stack.append(out_bit)
        return found

    def first_stage(self, name, port):
        # a plain flop whose output feeds one flop of its own clock, directly
        netlist = self.netlist
        element = netlist.sequential[name]
        if element["kind"] != "flop":
            return False
        out_bit = netlist.bits(name, "Q")[0]
        loads = netlist.loads.get(out_bit, [])
        if len(loads) != 1 or any(out_bit == bit for p in self.netlist.ports.values()
                                  if p["direction"] == "output" for bit in p["bits"]):
            return False
        load, pin = loads[0]
        after = netlist.sequential.get(load)
        return (after is not None and after["kind"] == "flop" and pin == "D"
                and self.element_clock[(load, "")] == self.element_clock[(name, port)])

    def element_name(self, name, port):
        element = self.netlist.sequential[name]
        if element["kind"] in ("flop", "latch"):
            return self.netlist.name(self.netlist.bits(name, "Q")[0])
        if element["kind"] == "gate":
            return f"{name} (clock gate)"
        return f"{name} port {port}"

    def paths(self):
        netlist = self.netlist
        report = []
        checked = 0
        for name, element in sorted(netlist.sequential.items()):
            if element["kind"] not in ("flop", "latch") or not element["async"]:
                continue
            out_bit = netlist.bits(name, "Q")[0]
            exposed = {}
            for pin, active in element["async"].items():
                reset_bit = netlist.bits(name, pin)[0]
                if not isinstance(reset_bit, int):
                    continue
                checked += 1
                domain = self.reset_domain(reset_bit)
                values = self.asserted(reset_bit, active)
                for (dest, port), direct in self.destinations(out_bit).items():
                    clock = self.element_clock[(dest, port)]
                    if domain == {clock} or self.held(values, dest, port):
                        continue
                    exposed[(dest, port)] = (direct, reset_bit, domain)
            if not exposed:
                continue
            if len(exposed) == 1:
                (dest, port), (direct, _, _) = next(iter(exposed.items()))
                if direct and self.first_stage(dest, port):
                    continue
            report.append((name, exposed))
        if checked == 0:
            fail("no flop with an asynchronous reset or set")
        return report


def main():
    parser = argparse.ArgumentParser(usage=USAGE, description=__doc__)
    parser.add_argument("design", help="designs/LEVEL.json: top and RTL files")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty of the kit cells and memories")
    parser.add_argument("--reset", action="append", default=[], metavar="PORT=CLOCK",
                        help="reset port and the clock whose synchronizers release it")
    parser.add_argument("--constant", action="append", default=None, metavar="PORT=VALUE")
    parser.add_argument("--root", help="folder that the design's file names start from")
    parser.add_argument("--work", default="build/checks/reset_data_paths", help="folder for the netlist and log")
    parser.add_argument("--netlist", help="flat Yosys JSON to check instead of the RTL")
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            design = json.load(handle)
        top = design["top"]
        root = args.root or os.path.dirname(os.path.dirname(os.path.abspath(args.design)))
        reset_clocks = dict(entry.split("=", 1) for entry in args.reset)
        constants = dict(entry.split("=", 1) for entry in (args.constant or ["test_mode=0", "scan_en=0"]))
        if args.netlist:
            netlist_path = args.netlist
        else:
            if not args.liberty:
                fail("no Liberty given for the kit cells and memories")
            netlist_path = run_yosys(design, root, args.liberty, constants, os.path.join(args.work, top))
        netlist = Netlist(netlist_path, top)
        analysis = Analysis(netlist, reset_clocks)
        report = analysis.paths()
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"reset_data_paths: {getattr(args, 'design', '')}: cannot check: {error}")
        return 2

    clocks = sorted(set(analysis.element_clock.values()))
    flops = sum(1 for element in netlist.sequential.values() if element["kind"] == "flop")
    for name, exposed in report:
        out_bit = netlist.bits(name, "Q")[0]
        reset_bits = sorted({reset_bit for _, reset_bit, _ in exposed.values()})
        resets = ", ".join(f"{netlist.name(bit)} of {' and '.join(sorted(analysis.reset_domain(bit)))}"
                           for bit in reset_bits)
        print(f"{netlist.name(out_bit)} ({analysis.element_clock[(name, '')]}, reset by {resets}) "
              f"reaches {len(exposed)}:")
        for (dest, port), (direct, _, _) in sorted(exposed.items(), key=lambda item: analysis.element_name(*item[0])):
            via = "directly" if direct else "through logic"
            print(f"    {analysis.element_name(dest, port)} ({analysis.element_clock[(dest, port)]}, {via})")
    verdict = "FAIL" if report else "PASS"
    print(f"reset_data_paths: {top}: {flops} flops on {len(clocks)} clocks ({', '.join(clocks)}), "
          f"{len(report)} with reset paths into logic: {verdict}")
    return 1 if report else 0


if __name__ == "__main__":
    sys.exit(main())
