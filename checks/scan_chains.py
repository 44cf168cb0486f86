#!/usr/bin/env python3
# Scan chain tracer

import argparse
import os
import re
import sys

CHAIN_CLOCKS = ["clk_core"] * 7 + ["clk_axi"]
SCAN_ENABLE = "scan_en"
KEYWORDS = {"input", "output", "inout", "reg", "wire", "logic", "signed"}


class NetlistError(Exception):
    pass


# Read the kit's cell models
def read_models(paths, flavors):
    models = {}
    module_pattern = re.compile(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", re.S | re.M)
    primitives = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for name in re.findall(r"^module\s+(\w+)\s*;", text, re.M):
            for flavor in flavors:
                models[name[:-1] + flavor] = {"kind": "physical", "inputs": set(), "outputs": set(),
                                              "text": "module %s;\nendmodule" % name, "base": name}
        for match in module_pattern.finditer(text):
            name, body = match.group(1), match.group(3)
            outputs = set()
            inputs = set()
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                target = outputs if direction == "output" else inputs
                target.update(n.strip() for n in names.split(","))
            function = body.split("// Timing")[0]
            gates = re.findall(r"^\s*(\w+)\s*\(([^)]*)\);", function, re.M)
            kind = "logic"
            if "altos_dff" in function:
                kind = "flop"
            elif "altos_latch" in function:
                kind = "clock_gate" if name.startswith("ICG") else "latch"
            elif len(inputs) == 1 and len(outputs) == 1 and len(gates) == 1 and gates[0][0] in ("buf", "not"):
                kind = "buffer" if gates[0][0] == "buf" else "inverter"
            elif not inputs and not outputs:
                kind = "physical"
            for flavor in flavors:
                models[name[:-1] + flavor] = {
                    "kind": kind,
                    "inputs": inputs,
                    "outputs": outputs,
                    "text": match.group(0),
                    "base": name,
                }
    return models, primitives


# Read the macro models for their pin directions
def read_macros(paths):
    macros = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, re.S):
            outputs = set()
            inputs = set()
            direction = None
            for item in match.group(2).split(","):
                words = re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", "", item))
                for word in words:
                    if word in ("input", "output", "inout"):
                        direction = word
                if not words or direction is None:
                    raise NetlistError("cannot read the ports of %s in %s" % (match.group(1), path))
                (outputs if direction == "output" else inputs).add(words[-1])
            macros[match.group(1)] = {"kind": "macro", "inputs": inputs, "outputs": outputs, "path": path}
    return macros


# Split a netlist into tokens
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    leftover = TOKEN.sub(" ", text).split()
    if leftover:
        raise NetlistError("unparsed text in the netlist: %s" % " ".join(leftover[:5]))
    return tokens


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.parent = {}
        self.module = None
        self.tokens = tokenize(open(path).read())
        self.position = 0
        self.parse()

    # Token access
    def peek(self):
        if self.position >= len(self.tokens):
            raise NetlistError("the netlist ends inside a statement")
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            raise NetlistError("expected '%s' but found '%s' near token %d" % (expected, token, self.position))
        self.position += 1
        return token

    # Net aliases from assign statements
    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            if right.startswith("1'b"):
                left, right = right, left
            self.parent[right] = left

    def parse_range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    # Expand an expression into single-bit nets, most significant first
    def expression(self):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        if "'" in token:
            self.take()
            width, value = re.match(r"(\d*)'[sS]?([bBhHdDoO].*)", token).groups()
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            digits = value[1:].replace("_", "")
            if re.search(r"[xXzZ]", digits):
                raise NetlistError("unknown constant %s in the netlist" % token)
            number = int(digits, base)
            count = int(width) if width else 32
            return ["1'b%d" % ((number >> i) & 1) for i in reversed(range(count))]
        name = self.take()
        if self.position < len(self.tokens) and self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return ["%s[%d]" % (name, i) for i in range(high, low + step, step)]
            self.take("]")
            return ["%s[%d]" % (name, high)]
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, i) for i in range(high, low + step, step)]
        return [name]

    def parse(self):
        self.take("module")
        self.module = self.take()
        self.take("(")
        while self.take() != ")":
            pass
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                width = None
                if self.peek() == "[":
                    width = self.parse_range()
                while True:
                    name = self.take()
                    if width is not None:
                        self.widths[name] = width
                    if token != "wire":
                        if width is None:
                            self.ports[name] = token
                        else:
                            high, low = width
                            step = -1 if high >= low else 1
                            for i in range(high, low + step, step):
                                self.ports["%s[%d]" % (name, i)] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError("assign of %d bits from %d bits" % (len(left), len(right)))
                for a, b in zip(left, right):
                    self.join(a, b)
            else:
                master = token
                if self.peek() == "#":
                    raise NetlistError("parameterised instance of %s" % master)
                name = self.take()
                pins = {}
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = [] if self.peek() == ")" else self.expression()
                    self.take(")")
                    if self.peek() == ",":
                        self.take()
                self.take(")")
                self.take(";")
                if name in self.instances:
                    raise NetlistError("instance %s appears twice" % name)
                self.instances[name] = (master, pins)
        if self.position != len(self.tokens):
            raise NetlistError("the netlist holds more than one module (it must be flat)")


# Connectivity of the flat netlist
class Graph:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.loads = {}
        self.port_loads = {}
        missing = set()
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                missing.add(master)
                continue
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    net = netlist.find(net)
                    if pin in cell["outputs"]:
                        self.drivers.setdefault(net, []).append((name, pin))
                    elif pin in cell["inputs"]:
                        self.loads.setdefault(net, []).append((name, pin))
                    else:
                        raise NetlistError("%s has no pin %s in its model" % (master, pin))
        if missing:
            raise NetlistError("no model for %s" % ", ".join(sorted(missing)))
        for port, direction in netlist.ports.items():
            net = netlist.find(port)
            if direction == "input":
                self.drivers.setdefault(net, []).append((None, port))
            else:
                self.port_loads.setdefault(net, []).append(port)

    def kind(self, instance):
        return self.cells[self.netlist.instances[instance][0]]["kind"]

    def pin_net(self, instance, pin):
        nets = self.netlist.instances[instance][1].get(pin, [])
        if len(nets) != 1:
            return None
        return self.netlist.find(nets[0])

    def output_net(self, instance):
        master, pins = self.netlist.instances[instance]
        outputs = [p for p in pins if p in self.cells[master]["outputs"]]
        return self.pin_net(instance, outputs[0]) if len(outputs) == 1 else None

    # Follow a net forward through buffers and inverters to scan inputs and ports
    def forward(self, net):
        found_inputs = []
        found_ports = []
        inverters = {}
        pending = [(net, 0, 0)]
        seen = set()
        while pending:
            current, parity, depth = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in self.port_loads.get(current, []):
                found_ports.append((port, parity))
            for instance, pin in self.loads.get(current, []):
                kind = self.kind(instance)
                if kind in ("buffer", "inverter"):
                    output = self.output_net(instance)
                    if output is not None and depth < 64:
                        step = 1 if kind == "inverter" else 0
                        pending.append((output, parity ^ step, depth + 1))
                elif kind == "flop" and pin == "SI":
                    found_inputs.append((instance, parity))
        return found_inputs, found_ports

    # Follow a net back through buffers, inverters and clock gates to a port
    def backward(self, net, through_gates):
        parity = 0
        for _ in range(256):
            drivers = self.drivers.get(net, [])
            if net.startswith("1'b"):
                return net, parity
            if len(drivers) != 1:
                return None, parity
            instance, pin = drivers[0]
            if instance is None:
                return pin, parity
            kind = self.kind(instance)
            if kind in ("buffer", "inverter"):
                parity ^= 1 if kind == "inverter" else 0
                input_pin = next(iter(self.cells[self.netlist.instances[instance][0]]["inputs"]))
                net = self.pin_net(instance, input_pin)
            elif kind == "clock_gate" and through_gates:
                net = self.pin_net(instance, "CLK")
            else:
                return None, parity
            if net is None:
                return None, parity
        return None, parity


def trace(graph, netlist, problems):
    chains = []
    flops = sorted(name for name in netlist.instances if graph.kind(name) == "flop")
    latches = sorted(name for name in netlist.instances if graph.kind(name) == "latch")
    for name in latches:
        problems.append("latch %s (%s) cannot be in a chain" % (name, netlist.instances[name][0]))
    count = len([p for p in netlist.ports if re.fullmatch(r"scan_in\[\d+\]", p)])
    if count != len(CHAIN_CLOCKS):
        problems.append("the netlist has %d scan inputs, %d chains are expected" % (count, len(CHAIN_CLOCKS)))
    owner = {}
    for index in range(count):
        chain = {"index": index, "flops": [], "inverters": 0, "clock": CHAIN_CLOCKS[index] if index < len(CHAIN_CLOCKS) else "?"}
        chains.append(chain)
        scan_out = "scan_out[%d]" % index
        net = netlist.find("scan_in[%d]" % index)
        while True:
            inputs, ports = graph.forward(net)
            if len(inputs) > 1:
                problems.append("chain %d branches after %d flops into %s" % (
                    index, len(chain["flops"]), ", ".join(i for i, _ in inputs[:4])))
                break
            if inputs:
                instance, parity = inputs[0]
                chain["inverters"] += parity
                taps = [port for port, _ in ports if port.startswith("scan_out")]
                if taps:
                    problems.append("chain %d reaches %s before its end" % (index, taps[0]))
                if instance in owner:
                    problems.append("chain %d runs into %s of chain %d" % (index, instance, owner[instance]))
                    break
                owner[instance] = index
                chain["flops"].append(instance)
                net = graph.output_net(instance)
                if net is None:
                    problems.append("chain %d breaks at %s, which drives nothing" % (index, instance))
                    break
                continue
            ends = [(p, parity) for p, parity in ports if p == scan_out]
            if not ends:
                reached = ", ".join(p for p, _ in ports) or "nothing"
                problems.append("chain %d breaks after %d flops: %s reaches %s, not %s" % (
                    index, len(chain["flops"]), net, reached, scan_out))
                break
            chain["inverters"] += ends[0][1]
            break
        if not chain["flops"]:
            problems.append("chain %d holds no flop" % index)

        # Check the clock and scan enable of every flop of the chain
        clocks = {}
        for instance in chain["flops"]:
            clock, parity = graph.backward(graph.pin_net(instance, "CLK"), True)
            label = clock if parity == 0 else "inverted %s" % clock
            clocks.setdefault(label, []).append(instance)
            enable, enable_parity = graph.backward(graph.pin_net(instance, "SE"), False)
            if enable != SCAN_ENABLE or enable_parity:
                problems.append("chain %d: %s has SE from %s" % (index, instance, enable))
        for label, members in sorted(clocks.items(), key=lambda item: str(item[0])):
            if label != chain["clock"]:
                problems.append("chain %d: %d flops are clocked from %s, not %s (first %s)" % (
                    index, len(members), label, chain["clock"], members[0]))
        chain["domains"] = sorted(str(label) for label in clocks)

    # Find the flops outside every chain
    outside = [name for name in flops if name not in owner]
    if outside:
        problems.append("%d flops are in no chain (first %s)" % (len(outside), ", ".join(outside[:3])))
    return chains, flops


# Write the models of the cells that the netlist uses
def write_models(path, netlist, cells, primitives):
    masters = sorted({master for master, _ in netlist.instances.values()})
    with open(path, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        for primitive in primitives.values():
            out.write(primitive + "\n\n")
        for master in masters:
            cell = cells[master]
            if cell["kind"] == "macro":
                continue
            text = cell["text"].replace(cell["base"], master, 1)

            # Keep only the function, since the timing gates cost most of the
            # run time, and join the delayed copies of the inputs that the
            # timing checks would otherwise drive.
            if "// Timing" in text:
                function = text.split("// Timing")[0]
                declared = re.search(r"^\s*wire\s+(delayed_[^;]*);", function.split("// Function")[0], re.M)
                delayed = re.findall(r"delayed_(\w+)", declared.group(1)) if declared else []
                text = function + "".join("\tassign delayed_%s = %s;\n" % (n, n) for n in delayed) + "endmodule"
            # Delay every flop output by 0.2 ns, so that a zero-delay clock
            # tree cannot let a flop take its neighbour's new value.
            if cell["kind"] == "flop":
                text = re.sub(r"^(\s*)buf\s*\((Q|QN),", r"\1buf #0.2 (\2,", text, flags=re.M)
            out.write("`celldefine\n" + text + "\n`endcelldefine\n\n")
    return sorted({cells[m]["path"] for m in masters if cells[m]["kind"] == "macro"})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--kit", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--models", required=True, help="cell models to write")
    parser.add_argument("--chains", required=True, help="chain table to write")
    args = parser.parse_args()

    kit = [os.path.join(args.kit, name) for name in sorted(os.listdir(args.kit))
           if (name.startswith("asap7sc7p5t_") and name.endswith(".v")) or name == "empty.v"]
    if not kit:
        print("scan: no cell models in %s" % args.kit)
        return 2
    cells, primitives = read_models(kit, ["L", "SL", "R"])
    try:
        cells.update(read_macros(args.macros))
    except NetlistError as error:
        print("scan: macro model error: %s" % error)
        return 2
    print("scan: %d cell models and %d macro models read" % (len(cells), len(args.macros)))

    try:
        netlist = Netlist(args.netlist)
        graph = Graph(netlist, cells)
    except NetlistError as error:
        print("scan: netlist error: %s" % error)
        return 2
    print("scan: module %s, %d instances, %d ports" % (netlist.module, len(netlist.instances), len(netlist.ports)))

    problems = []
    chains, flops = trace(graph, netlist, problems)
    macro_files = write_models(args.models, netlist, cells, primitives)

    # Report the chains
    print("scan: %d flops in the netlist" % len(flops))
    print("scan: chain  flops  inverters  polarity   clock")
    with open(args.chains, "w") as out:
        for chain in chains:
            inverted = (len(chain["flops"]) + chain["inverters"]) % 2
            polarity = "inverted" if inverted else "true"
            print("scan: %5d  %5d  %9d  %-9s  %s" % (chain["index"], len(chain["flops"]), chain["inverters"],
                                                    polarity, ",".join(chain["domains"]) or "-"))
            out.write("%d %d %d\n" % (chain["index"], len(chain["flops"]), inverted))
    with open(args.chains + ".macros", "w") as out:
        out.write("\n".join(macro_files) + "\n")
    for problem in problems[:50]:
        print("scan: problem: %s" % problem)
    if len(problems) > 50:
        print("scan: %d more problems left out" % (len(problems) - 50))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
