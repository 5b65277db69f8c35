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

    # each version flattened into one module on the global clock. clk2fflogic keeps each clock and input of the
    # step before in a register of its own; those start at zero like the design's registers, alike in both
    # versions, since free starts would let the two see different edges in the first step
    steps = []
    for version, files in versions.items():
        steps += [f"read_slang {includes} --top {top} {' '.join(files)} {cells}",
                  f"hierarchy -top {top}", "proc", "flatten", "clk2fflogic", "chtype -set $ff t:$anyinit",
                  "setundef -zero -init", "opt_clean", f"rename {top} {version}", f"design -stash {version}"]
    steps += ["design -copy-from original -as original original", "design -copy-from mutant -as mutant mutant",
              "write_rtlil versions.il", "write_json versions.json"]
    (folder / "versions.ys").write_text("\n".join(steps) + "\n")
    if run(["yosys", "-q", "-s", "versions.ys"], folder / "versions.log", folder) != 0:
        fail(f"the RTL could not be read, see {folder / 'versions.log'}")

    modules = json.loads((folder / "versions.json").read_text())["modules"]
    ports = modules["original"]["ports"]
    directions = {port: entry["direction"] for port, entry in ports.items()}
    if directions != {port: entry["direction"] for port, entry in modules["mutant"]["ports"].items()}:
        fail("the mutant changes the module's ports")
    resets = spec.get("resets", [])
    for reset in resets:
        if directions.get(reset) != "input":
            fail(f"{top} has no input {reset}")

    # miter: every input free in every step, every output compared in every step
    lines = ["module mutant_miter;"]
    connections = {version: [] for version in versions}
    outputs = []
    for port, entry in ports.items():
        width = len(entry["bits"])
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if entry["direction"] == "input":
            lines.append(f"  (* anyseq *) wire {vector}{port};")
            for version in versions:
                connections[version].append(f".{port}({port})")
        elif entry["direction"] == "output":
            outputs.append(port)
            for version in versions:
                lines.append(f"  wire {vector}{version}_{port};")
                connections[version].append(f".{port}({version}_{port})")
        else:
            fail(f"{top} has an {entry['direction']} port {port}")
    for version, pins in connections.items():
        lines.append(f"  {version} u_{version} ({', '.join(pins)});")
    lines.append("  always @* begin")
    for reset in resets:
        lines.append(f"    if ($initstate) assume (!{reset});")
    for port in outputs:
        lines.append(f"    assert (original_{port} == mutant_{port});")
    lines += ["  end", "endmodule", ""]
    (folder / "miter.sv").write_text("\n".join(lines))

    # pdr decides both ways, where a bounded search could only ever fail
    (folder / f"{name}.sby").write_text(f"""[options]
mode prove
multiclock on
timeout {arguments.seconds}

[engines]
abc pdr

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
    if status == "PASS":
        print(f"proof {name}: PASS, the mutant ({where}) equals the original at every output in every step from "
              f"reset ({seconds:.0f} s)")
        return 0

    log = (folder / "sby.log").read_text()
    failed = re.search(r"failed assertion \S+ at miter\.sv:(\d+)\S* step (\d+)", log)
    if failed:
        line = (folder / "miter.sv").read_text().splitlines()[int(failed.group(1)) - 1]
        output = re.search(r"original_(\w+) ==", line).group(1)
        print(f"proof {name}: output {output} differs in step {failed.group(2)}, "
              f"trace {folder / name / 'engine_0' / 'trace.vcd'}")
    print(f"proof {name}: {status}, the mutant ({where}) is not proved equal ({seconds:.0f} s), see {folder / 'sby.log'}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
