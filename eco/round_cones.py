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
    parser.add_argument("--unit", help="Yosys JSON of the changed unit mapped alone; its cones replace the netlist's")
    parser.add_argument("--unit-path", default="", help="hierarchical name of that unit in the design, with its dot")
    arguments = parser.parse_args()

    print(f"reading {arguments.netlist}")
    netlist = Netlist(load(arguments.netlist))
    design = netlist
    if arguments.unit:
        print(f"reading {arguments.unit}, the unit at {arguments.unit_path}")
        netlist = Netlist(load(arguments.unit))
    unit_path = arguments.unit_path if arguments.unit else ""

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
    def local(name):
        if unit_path and not name.startswith(unit_path):
            return None
        return name[len(unit_path):]

    changed = []
    for bit, names in sorted(changed_bits.items()):
        for name in names:
            if local(name) is not None:
                changed.extend(register_cells(netlist, local(name), bit))
    changed = sorted(set(changed))
    if len(changed) < len(changed_bits):
        sys.exit(f"{len(changed_bits)} changed register bits, {len(changed)} flops found")
    added_flops = sorted({cell for name in added if local(name) is not None
                          for cell in register_cells(netlist, local(name))})
    if len(added_flops) < len(added):
        sys.exit(f"no flops found for some of the added registers {added}")

    # The flops must carry the design's names and kinds
    for name in changed + added_flops:
        if unit_path + name not in design.cells or design.cells[unit_path + name]["type"] != netlist.cells[name]["type"]:
            sys.exit(f"{unit_path + name} is not a {netlist.cells[name]['type']} of the design's synthesis")
    print(f"{len(changed)} changed flops, {len(added_flops)} added flops")

    # Collect the cones of their data inputs
    # With a unit netlist, the changed registers' cones come from it and the
    # added registers' from the design's synthesis, since those read the
    # unit's ports.
    groups = [(netlist, unit_path, [(name, "D") for name in changed])]
    if added_flops:
        groups.append((design if unit_path else netlist, "", [(unit_path + name if unit_path else name, "D")
                                                              for name in added_flops]))
    gate_names = {}
    net_names = {}

    def reference(source, path, bit):
        leaf = source.leaf(bit)
        if leaf is None:
            key = (id(source), bit)
            if key not in net_names:
                net_names[key] = f"{arguments.prefix}n{len(net_names)}"
            return {"net": net_names[key]}
        if leaf[0] == "const":
            return {"const": leaf[1]}
        if leaf[0] == "cell":
            if ANONYMOUS.match(leaf[1]):
                sys.exit(f"the cone reads {leaf[1]}, a register without a name, which the start database may call otherwise")
            if path + leaf[1] not in design.cells:
                sys.exit(f"the cone reads {path + leaf[1]}, which the design's synthesis lacks")
            return {"inst": path + leaf[1], "pin": leaf[2]}
        if path:
            sys.exit(f"the unit's cone reads its port {leaf[1]}, which the ECO cannot join")
        width = len(source.ports[leaf[1]]["bits"])
        return {"port": leaf[1] if width == 1 else f"{leaf[1]}[{leaf[2]}]"}

    cells = []
    sinks = []
    for source, path, roots in groups:
        root_bits = [source.cells[name]["connections"][pin][0] for name, pin in roots]
        gates = sorted(source.cone(root_bits))
        for name in gates:
            gate_names[(id(source), name)] = f"{arguments.prefix}{len(gate_names)}"
        for name in gates:
            cell = source.cells[name]
            pins = {}
            for pin, bits in cell["connections"].items():
                if len(bits) != 1:
                    sys.exit(f"gate {name} has a bus pin {pin}")
                pins[pin] = reference(source, path, bits[0])
            cells.append({"name": gate_names[(id(source), name)], "synthesized": name, "master": cell["type"],
                          "pins": pins})
        sinks += [{"inst": path + name, "pin": pin, "driver": reference(source, path, bit)}
                  for (name, pin), bit in zip(roots, root_bits)]
    print(f"cone: {len(cells)} gates")
    registers = [{"name": unit_path + name, "master": netlist.cells[name]["type"]} for name in added_flops]
    with open(arguments.cones, "w") as handle:
        json.dump({"changed": [unit_path + name for name in changed], "registers": registers, "cells": cells,
                   "sinks": sinks}, handle, indent=1)
    print(f"wrote {arguments.cones}")


if __name__ == "__main__":
    main()
