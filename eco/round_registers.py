#!/usr/bin/env python3
"""Registers whose next state differs between the frozen and the patched RTL.

Both designs are read by Yosys, flattened, and every register is turned into
an input (its output) and an output (its next state), so that each next-state
function is compared on its own, with the registers of both designs as the
same free inputs. A next-state output that Yosys cannot prove equal differs.
Registers that only one design has are listed as added or removed.
"""

import argparse
import json
import pathlib
import re
import subprocess
import sys

MACROS = ["fakeram_256x128", "fakeram_256x64", "fakeram7_64x256", "fakeram7_128x64",
          "fakeregfile_64x64", "fakeregfile_128x64"]


def read_commands(files, name):
    blackboxes = " ".join(f"--blackboxed-module {macro}" for macro in MACROS)
    return [
        f"read_slang {' '.join(files)} --top pnm {blackboxes}",
        "hierarchy -top pnm",
        "proc",
        "flatten",
        "memory",
        "opt_clean",
        "dffunmap",
        "expose -evert-dff t:$dff",
        "opt_clean",
        f"rename pnm {name}",
        f"design -stash {name}",
    ]


def run_yosys(commands, work, stem):
    script = work / f"{stem}.ys"
    script.write_text("\n".join(commands) + "\n")
    log = work / f"{stem}.log"
    print(f"running yosys on {script}")
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", str(script)], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"yosys failed (exit {result.returncode}), see {log}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--frozen", required=True, help="design.json of the frozen RTL")
    parser.add_argument("--patched", required=True, help="design.json of the patched copy")
    parser.add_argument("--macros", nargs="+", required=True, help="macro models, read as black boxes")
    parser.add_argument("--work", required=True, help="folder for the scripts and logs")
    parser.add_argument("--report", required=True, help="output: changed, added and removed registers")
    arguments = parser.parse_args()
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # Read both designs and list their register ports
    designs = {}
    for name, path in (("gold", arguments.frozen), ("gate", arguments.patched)):
        files = json.load(open(path))["files"] + arguments.macros
        missing = [file for file in files if not pathlib.Path(file).is_file()]
        if missing:
            sys.exit(f"{path}: missing files {missing[:5]}")
        designs[name] = files
    commands = read_commands(designs["gold"], "gold") + read_commands(designs["gate"], "gate")
    for name in ("gold", "gate"):
        commands += [f"design -load {name}", f"tee -q -o {work}/{name}_ports.txt select -list {name}/i:* {name}/o:*"]
    run_yosys(commands, work, "ports")
    ports = {}
    for name in ("gold", "gate"):
        lines = (work / f"{name}_ports.txt").read_text().split()
        ports[name] = {line.split("/", 1)[1] for line in lines if "/" in line}
        if not ports[name]:
            sys.exit(f"no ports read for the {name} design")

    # Registers that one design lacks
    register_port = re.compile(r"^(.*)\.(q|d|c)$")
    only_gate = sorted(ports["gate"] - ports["gold"])
    only_gold = sorted(ports["gold"] - ports["gate"])
    unexpected = [port for port in only_gate + only_gold if not register_port.match(port)]
    if unexpected:
        sys.exit(f"ports that are no register's and differ between the designs: {unexpected[:10]}")
    added = sorted({register_port.match(port).group(1) for port in only_gate})
    removed = sorted({register_port.match(port).group(1) for port in only_gold})
    blacklist = work / "unmatched.txt"
    blacklist.write_text("".join(f"{port}\n" for port in only_gate + only_gold))

    # Prove each next-state function
    commands = read_commands(designs["gold"], "gold") + read_commands(designs["gate"], "gate") + [
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        f"equiv_make -blacklist {blacklist} gold gate equiv",
        "hierarchy -top equiv",
        f"tee -q -o {work}/simple.txt equiv_simple",
        f"tee -o {work}/status.txt equiv_status",
    ]
    run_yosys(commands, work, "equiv")
    status = (work / "status.txt").read_text()
    match = re.search(r"Found (\d+) \$equiv cells.*?Of those cells (\d+) are proven and (\d+) are unproven", status, re.S)
    if not match and "are proven" not in status:
        sys.exit(f"equiv_status gave no summary ({work}/status.txt)")
    unproven = re.findall(r"Unproven \$equiv \S+ \\(\S+)_gold \[(\d+)\]", status)
    unproven_count = int(match.group(3)) if match else 0
    if len(unproven) != unproven_count:
        sys.exit(f"{unproven_count} unproven cells, {len(unproven)} read from {work}/status.txt")

    # Group the differing next-state outputs by register
    # A register's next state can carry several names (its output wire seen
    # through each level of hierarchy); each name is listed.
    changed = sorted({(name[:-2], int(bit)) for name, bit in unproven if name.endswith(".d")})
    other = sorted({name for name, bit in unproven if not name.endswith(".d")})
    with open(arguments.report, "w") as handle:
        handle.write("# Registers whose next-state function differs between the frozen and the patched RTL\n")
        handle.write(f"# generated by eco/round_registers.py ({arguments.frozen} against {arguments.patched})\n")
        if match:
            handle.write(f"# {match.group(1)} compared points, {match.group(2)} proven equal, {match.group(3)} not\n")
        for name, bit in changed:
            handle.write(f"changed {name}[{bit}]\n")
        for name in added:
            handle.write(f"added {name}\n")
        for name in removed:
            handle.write(f"removed {name}\n")
        for name in other:
            handle.write(f"# differing wire {name}\n")
    print(f"{len(changed)} changed register bits (all names), {len(added)} added and {len(removed)} removed registers")
    print(f"wrote {arguments.report}")


if __name__ == "__main__":
    main()
