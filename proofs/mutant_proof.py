#!/usr/bin/env python3
# equivalence of one mutant with the original RTL, at every output of the mutated module in every step from reset;
# exit 0 only when the prover passes

import argparse
import json
import pathlib
import re
import subprocess
import sys
import time
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent


def fail(message):
    print(f"proof: {message}")
    sys.exit(1)


def load_mutant(path):
    spec = tomllib.loads(path.read_text())
    for key in ("file", "line", "text", "replacement"):
        if key not in spec:
            fail(f"{path} has no {key}")
    source = ROOT / spec["file"]
    lines = source.read_text().splitlines(keepends=True)

    # line numbers move with the RTL, so each line must still hold its text, once
    for change in [spec] + spec.get("also", []):
        number = change["line"]
        if number < 1 or number > len(lines) or lines[number - 1].count(change["text"]) != 1:
            found = [str(index + 1) for index, line in enumerate(lines) if change["text"] in line]
            fail(f"{spec['file']}:{number} does not hold '{change['text']}' once; "
                 f"it stands on line {', '.join(found) if found else 'none'}")
        lines[number - 1] = lines[number - 1].replace(change["text"], change["replacement"])

    if "top" not in spec:
        modules = re.findall(r"^\s*module\s+(\w+)", source.read_text(), re.M)
        if len(modules) != 1:
            fail(f"{spec['file']} declares {len(modules)} modules: name the top")
        spec["top"] = modules[0]
    return spec, "".join(lines)


def run(command, log, folder):
    with open(log, "w") as handle:
        return subprocess.run(command, cwd=folder, stdout=handle, stderr=subprocess.STDOUT).returncode


FLOPS = {"$ff", "$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce", "$dffsr",
         "$dffsre", "$sr", "$dlatch", "$adlatch", "$dlatchsr"}


def read_flat(path):
    """width and port direction of each named wire of a flat RTLIL module, and the output of each flip-flop and
    latch"""
    wires = {}
    flops = []
    cell_type = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "wire" and words[-1].startswith("\\"):
            width = int(words[words.index("width") + 1]) if "width" in words else 1
            direction = next((word for word in words if word in ("input", "output", "inout")), None)
            wires[words[-1][1:]] = (width, direction)
        elif words[0] == "cell":
            cell_type = words[1]
        elif words[0] == "end":
            cell_type = None
        elif cell_type in FLOPS and words[:2] == ["connect", "\\Q"]:
            flops.append(" ".join(words[2:]))
    return wires, flops


def register_name(signal):
    """a flip-flop output on one named wire, as (wire, bit select); None for a concatenation or a hidden name"""
    match = re.fullmatch(r"\\(\S+)(?: \[(\d+)(?::(\d+))?\])?", signal)
    if not match:
        return None
    wire, high, low = match.groups()
    if high is None:
        return wire, ""
    return wire, f"[{high}:{low}]" if low is not None else f"[{high}]"


def escaped(name):
    return re.sub(r"([\\\[\]*?])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", type=pathlib.Path)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--seconds", type=int, default=600)
    arguments = parser.parse_args()

    name = arguments.mutant.stem
    spec, mutated_text = load_mutant(arguments.mutant)
    top = spec["top"]
    design = json.loads((ROOT / spec.get("design", "designs/praia_ll.json")).read_text())
    if spec["file"] not in design["files"]:
        fail(f"{spec['file']} is not a file of the design")
    folder = arguments.out.resolve()
    folder.mkdir(parents=True, exist_ok=True)

    mutated = folder / "mutated" / spec["file"]
    mutated.parent.mkdir(parents=True, exist_ok=True)
    mutated.write_text(mutated_text)
    # files of the proofs alone, such as a wrapper that gives the mutated module its readers
    extra = [str(ROOT / file) for file in spec.get("files", [])]
    versions = {
        "original": [str(ROOT / file) for file in design["files"]] + extra,
        "mutant": [str(mutated) if file == spec["file"] else str(ROOT / file) for file in design["files"]] + extra,
    }
    cells = ROOT / "proofs" / "cells.sv"
    includes = " ".join(f"-I {ROOT / include}" for include in design.get("inc") or [])

    # each version flattened into one module
    steps = []
    for version, files in versions.items():
        steps += [f"read_slang {includes} --top {top} {' '.join(files)} {cells}",
                  f"hierarchy -top {top}", "proc", "flatten", f"hierarchy -top {top}", f"rename {top} {version}",
                  f"write_rtlil {version}.il", "design -reset"]
    (folder / "flat.ys").write_text("\n".join(steps) + "\n")
    if run(["yosys", "-q", "-s", "flat.ys"], folder / "flat.log", folder) != 0:
        fail(f"the RTL could not be read, see {folder / 'flat.log'}")
    wires = {}
    flops = {}
    for version in versions:
        wires[version], flops[version] = read_flat(folder / f"{version}.il")

    # registers claimed equal in both versions, matched by the name of the wire that each one drives
    paired = []
    if spec.get("pair_registers", False):
        unpaired = spec.get("unpaired", [])
        for wire in unpaired:
            if wire not in wires["original"] and wire not in wires["mutant"]:
                fail(f"{top} has no register {wire} to leave unpaired")
        named = {version: {register_name(signal) for signal in flops[version]} for version in versions}
        hidden = sum(None in named[version] for version in versions)
        for version in versions:
            named[version].discard(None)
        common = named["original"] & named["mutant"]
        paired = sorted(register for register in common if register[0] not in unpaired
                        and wires["original"][register[0]][0] == wires["mutant"][register[0]][0])
        alone = sorted(f"{wire}{select} ({version})" for version in versions
                       for wire, select in named[version] - named["original" if version == "mutant" else "mutant"])
        alone += sorted(f"{wire}{select} (widths differ)" for wire, select in common
                        if wire not in unpaired and (wire, select) not in paired)
        print(f"proof {name}: {len(paired)} registers paired; left out: "
              f"{', '.join(alone + sorted(unpaired)) or 'none'}"
              f"{f', and flip-flops on hidden names in {hidden} version(s)' if hidden else ''}")

    # invariants name signals of either version as original.NAME or mutant.NAME, NAME being the flat name
    invariants = spec.get("invariants", [])
    reference = re.compile(r"\b(original|mutant)\.([A-Za-z_]\w*(?:\.[A-Za-z_]\w*)*)")
    used = {version: set() for version in versions}
    for wire, select in paired:
        for version in versions:
            used[version].add(wire)
    for invariant in invariants:
        for version, wire in reference.findall(invariant):
            if wire not in wires[version]:
                fail(f"the {version} has no signal {wire}, named in the invariant '{invariant}'")
            used[version].add(wire)
    exposed = {version: sorted(wire for wire in used[version] if wires[version][wire][1] is None)
               for version in versions}

    # the step model on the global clock. clk2fflogic keeps each clock and input of the step before in a register
    # of its own; those start at zero like the design's registers, alike in both versions, since free starts
    # would let the two see different edges in the first step
    steps = ["read_rtlil original.il", "read_rtlil mutant.il"]
    for version in versions:
        if exposed[version]:
            steps.append("expose " + " ".join(f"{version}/w:{escaped(wire)}" for wire in exposed[version]))
    steps += ["clk2fflogic", "chtype -set $ff t:$anyinit", "setundef -zero -init", "opt_clean",
              "write_rtlil versions.il", "write_json versions.json"]
    (folder / "versions.ys").write_text("\n".join(steps) + "\n")
    if run(["yosys", "-q", "-s", "versions.ys"], folder / "versions.log", folder) != 0:
        fail(f"the step model could not be built, see {folder / 'versions.log'}")

    modules = json.loads((folder / "versions.json").read_text())["modules"]
    ports = {version: {port: entry for port, entry in modules[version]["ports"].items()
                       if port not in exposed[version]} for version in versions}
    directions = {port: entry["direction"] for port, entry in ports["original"].items()}
    if directions != {port: entry["direction"] for port, entry in ports["mutant"].items()}:
        fail("the mutant changes the module's ports")
    resets = spec.get("resets", [])
    for reset in resets:
        if directions.get(reset) != "input":
            fail(f"{top} has no input {reset}")

    def vector(width):
        return f"[{width - 1}:0] " if width > 1 else ""

    def signal(version, wire):
        direction = directions.get(wire)
        if direction == "input":
            return wire
        if direction == "output":
            return f"{version}_{wire}"
        return f"\\{version}.{wire} "

    # miter: every input free in every step, every output compared in every step
    lines = ["module mutant_miter;"]
    connections = {version: [] for version in versions}
    outputs = []
    for port, entry in ports["original"].items():
        width = len(entry["bits"])
        if entry["direction"] == "input":
            lines.append(f"  (* anyseq *) wire {vector(width)}{port};")
            for version in versions:
                connections[version].append(f".{port}({port})")
        elif entry["direction"] == "output":
            outputs.append(port)
            for version in versions:
                lines.append(f"  wire {vector(width)}{version}_{port};")
                connections[version].append(f".{port}({version}_{port})")
        else:
            fail(f"{top} has an {entry['direction']} port {port}")
    for version in versions:
        for wire in exposed[version]:
            lines.append(f"  wire {vector(wires[version][wire][0])}{signal(version, wire)};")
            connections[version].append(f".\\{wire} ({signal(version, wire)})")
    for version, pins in connections.items():
        lines.append(f"  {version} u_{version} ({', '.join(pins)});")

    # each assertion's line, to name what failed
    checks = {}
    lines.append("  always @* begin")
    for reset in resets:
        lines.append(f"    if ($initstate) assume (!{reset});")
    for port in outputs:
        checks[len(lines) + 1] = f"output {port} differs"
        lines.append(f"    assert (original_{port} == mutant_{port});")
    for wire, select in paired:
        checks[len(lines) + 1] = f"register {wire}{select} differs"
        lines.append(f"    assert ({signal('original', wire)}{select} == {signal('mutant', wire)}{select});")
    for invariant in invariants:
        checks[len(lines) + 1] = f"invariant '{invariant}' fails"
        text = reference.sub(lambda match: signal(match.group(1), match.group(2)), invariant)
        lines.append(f"    assert ({text});")
    lines += ["  end", "endmodule", ""]
    (folder / "miter.sv").write_text("\n".join(lines))

    # pdr decides both ways, where a bounded search could only ever fail. Register pairs and invariants are
    # assertions like the outputs, proved with them and never assumed. A mutant file may name another engine, such
    # as abc's signal correspondence (scorr) ahead of pdr, which merges the registers that it proves equal
    engine = spec.get("engine", "abc pdr")
    depth = f"depth {spec['depth']}\n" if "depth" in spec else ""
    (folder / f"{name}.sby").write_text(f"""[options]
mode prove
multiclock on
timeout {arguments.seconds}
{depth}
[engines]
{engine}

[script]
read_rtlil versions.il
read_verilog -formal miter.sv
prep -top mutant_miter

[files]
{folder / 'versions.il'}
{folder / 'miter.sv'}
""")
    started = time.time()
    run(["sby", "-f", f"{name}.sby"], folder / "sby.log", folder)
    seconds = time.time() - started
    status_file = folder / name / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
    where = f"{spec['file']}:{spec['line']} in {top}, {len(outputs)} outputs"
    if paired or invariants:
        where += f", {len(paired)} register pairs, {len(invariants)} invariants"
    if status == "PASS":
        print(f"proof {name}: PASS, the mutant ({where}) equals the original at every output in every step from "
              f"reset ({seconds:.0f} s)")
        return 0

    log = (folder / "sby.log").read_text()
    failed = re.search(r"failed assertion \S+ at miter\.sv:(\d+)\S* step (\d+)", log)
    if failed:
        print(f"proof {name}: {checks[int(failed.group(1))]} in step {failed.group(2)}, "
              f"trace {folder / name / 'engine_0' / 'trace.vcd'}")
    print(f"proof {name}: {status}, the mutant ({where}) is not proved equal ({seconds:.0f} s), see {folder / 'sby.log'}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
