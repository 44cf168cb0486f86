#!/usr/bin/env python3
"""Fan-in cones of the changed registers in the patched synthesis.

Reads the patched netlist (Yosys JSON, with the kit's cells read from
Liberty) and the register list of eco/round_registers.py, and writes, for
eco/round_edits.tcl, every gate in the fan-in of the changed and added
registers' inputs up to register, macro and port outputs, with the
connections of the cone's leaves named as both netlists name them.
"""

import argparse
import json
import re
import sys

STATE_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram|fakeregfile)")
GATE_CELL = re.compile(r"^ICG")
ANONYMOUS = re.compile(r"^_\d+_$")


def load(path):
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    tops = [name for name, module in modules.items()
            if str(module.get("attributes", {}).get("top", "0")).strip("0")]
    if len(tops) != 1:
        sys.exit(f"{path}: expected one top module, found {tops}")
    return modules[tops[0]]


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.driver = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("port", name, index)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if not directions:
                sys.exit(f"cell {name} ({cell['type']}) has no pin directions: read its Liberty first")
            for pin, bits in cell["connections"].items():
                if directions[pin] == "output":
                    for bit in bits:
                        if bit in self.driver:
                            sys.exit(f"bit {bit} has two drivers")
                        self.driver[bit] = ("cell", name, pin)

    def is_state(self, name):
        return bool(STATE_CELL.match(self.cells[name]["type"]))

    def inputs(self, name):
        cell = self.cells[name]
        directions = cell["port_directions"]
        return sorted((pin, bits) for pin, bits in cell["connections"].items() if directions[pin] == "input")

    def leaf(self, bit):
        """A cone leaf, or None for a bit that a gate drives."""
        if bit in ("0", "1"):
            return ("const", int(bit))
        if bit not in self.driver:
            sys.exit(f"bit {bit} has no driver")
        kind, name, pin = self.driver[bit]
        if kind == "port":
            return ("port", name, pin)
        if self.is_state(name):
            return ("cell", name, pin)
        return None

    def cone(self, bits):
        """Gates in the fan-in of the bits, up to the leaves."""
        gates = set()
        stack = list(bits)
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if self.leaf(bit) is not None:
                continue
            name = self.driver[bit][1]
            if name not in gates:
                gates.add(name)
                stack.extend(b for _, pin_bits in self.inputs(name) for b in pin_bits)
        return gates


def register_cells(netlist, name, bit=None):
    """The flops of an RTL register, by the names that synthesis gives them."""
    stem = re.escape(name) + (re.escape(f"[{bit}]") if bit is not None else r"(\[\d+\])?")
    pattern = re.compile("^" + stem + r"\$")
    return sorted(cell for cell in netlist.cells
                  if pattern.match(cell) and netlist.is_state(cell) and not GATE_CELL.match(netlist.cells[cell]["type"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="Yosys JSON of the patched synthesis")
    parser.add_argument("--registers", required=True, help="register list of eco/round_registers.py")
    parser.add_argument("--cones", required=True, help="output: the cones (JSON)")
    parser.add_argument("--prefix", default="eco_round_", help="name prefix of the new gates and nets")
    arguments = parser.parse_args()

    print(f"reading {arguments.netlist}")
    netlist = Netlist(load(arguments.netlist))

    # Find the flops of the changed and added registers
    # A changed bit is listed under each of its names; exactly one of them
    # must name flops of the netlist.
    changed_bits = {}
    added = []
    for line in open(arguments.registers):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "changed":
            match = re.match(r"^(.*)\[(\d+)\]$", words[1])
            changed_bits.setdefault(int(match.group(2)), []).append(match.group(1))
        elif words[0] == "added":
            added.append(words[1])
        elif words[0] == "removed":
            sys.exit(f"the patch removes register {words[1]}, which the ECO does not handle")
    changed = []
    for bit, names in sorted(changed_bits.items()):
        for name in names:
            changed.extend(register_cells(netlist, name, bit))
    changed = sorted(set(changed))
    if len(changed) != len(changed_bits) and len(changed) < len(changed_bits):
        sys.exit(f"{len(changed_bits)} changed register bits, {len(changed)} flops found")
    added_flops = sorted({cell for name in added for cell in register_cells(netlist, name)})
    if added and not added_flops:
        sys.exit(f"no flops found for the added registers {added}")
    print(f"{len(changed)} changed flops, {len(added_flops)} added flops")

    # Collect the cones of their data inputs
    roots = [(name, "D") for name in changed + added_flops]
    root_bits = [netlist.cells[name]["connections"][pin][0] for name, pin in roots]
    gates = sorted(netlist.cone(root_bits))
    print(f"cone: {len(gates)} gates")

    # Name the new gates and nets
    gate_names = {name: f"{arguments.prefix}{number}" for number, name in enumerate(gates)}
    net_names = {}

    def reference(bit):
        leaf = netlist.leaf(bit)
        if leaf is None:
            if bit not in net_names:
                net_names[bit] = f"{arguments.prefix}n{len(net_names)}"
            return {"net": net_names[bit]}
        if leaf[0] == "const":
            return {"const": leaf[1]}
        if leaf[0] == "cell":
            if ANONYMOUS.match(leaf[1]):
                sys.exit(f"the cone reads {leaf[1]}, a register without a name, which the start database may call otherwise")
            return {"inst": leaf[1], "pin": leaf[2]}
        width = len(netlist.ports[leaf[1]]["bits"])
        return {"port": leaf[1] if width == 1 else f"{leaf[1]}[{leaf[2]}]"}

    cells = []
    for name in gates:
        cell = netlist.cells[name]
        pins = {}
        for pin, bits in cell["connections"].items():
            if len(bits) != 1:
                sys.exit(f"gate {name} has a bus pin {pin}")
            pins[pin] = reference(bits[0])
        cells.append({"name": gate_names[name], "synthesized": name, "master": cell["type"], "pins": pins})
    sinks = [{"inst": name, "pin": pin, "driver": reference(bit)} for (name, pin), bit in zip(roots, root_bits)]
    registers = [{"name": name, "master": netlist.cells[name]["type"]} for name in added_flops]
    with open(arguments.cones, "w") as handle:
        json.dump({"changed": changed, "registers": registers, "cells": cells, "sinks": sinks}, handle, indent=1)
    print(f"wrote {arguments.cones}")


if __name__ == "__main__":
    main()
