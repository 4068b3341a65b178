#!/usr/bin/env python3
"""Trace the scan chains of a gate-level netlist and write the shift testbench's chain table."""

import argparse
import re
import sys

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<literal>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>\S)
""", re.VERBOSE | re.DOTALL)

PASS_THROUGH = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+|inv_\d+)$")
SCAN_FLOP = re.compile(r"^sg13g2_sdf\w+$")
SPARE = re.compile(r"^spare_\d+_flop_\d+$")
PLAIN_FLOP = re.compile(r"^sg13g2_df\w+$")


class TraceError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.parent = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.parent[second] = first

    def port_bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, cell, name, span):
        self.cell = cell
        self.name = name
        self.span = span
        self.pins = {}


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "comment":
            continue
        tokens.append((kind, match.group(kind), match.start(), match.end()))
    return tokens


class Parser:
    def __init__(self, text):
        self.text = text
        self.tokens = tokenize(text)
        self.position = 0
        self.modules = {}

    def peek(self, offset=0):
        index = self.position + offset
        if index < len(self.tokens):
            return self.tokens[index]
        return ("end", "", len(self.text), len(self.text))

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise TraceError("netlist ends inside a statement")
        if expected is not None and token[1] != expected:
            line = self.text.count("\n", 0, token[2]) + 1
            raise TraceError(f"netlist line {line}: expected '{expected}', found '{token[1]}'")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def identifier(self):
        kind, value, _, _ = self.take()
        if kind == "escaped":
            return value
        if kind != "name":
            raise TraceError(f"expected a name, found '{value}'")
        return value

    def parse(self):
        while self.peek()[0] != "end":
            if self.peek()[1] == "module":
                self.module()
            else:
                self.take()
        return self.modules

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                token = self.take()
                if token[0] in ("name", "escaped"):
                    module.ports.append(token[1])
            self.take(")")
        self.take(";")
        while self.peek()[1] != "endmodule":
            keyword = self.peek()[1]
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif keyword == "assign":
                self.assign(module)
            elif keyword in ("supply0", "supply1", "tri", "reg", "specify", "parameter", "localparam"):
                self.skip_statement()
            else:
                self.instance(module)
        self.take("endmodule")
        self.modules[module.name] = module

    def declaration(self, module):
        keyword = self.take()[1]
        bits = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            self.take(":")
            lsb = int(self.take()[1])
            self.take("]")
            bits = (msb, lsb)
        while True:
            name = self.identifier()
            if bits is not None:
                module.ranges[name] = bits
            if keyword != "wire":
                module.direction[name] = keyword
            if self.take()[1] == ";":
                break

    def expression(self, module):
        if self.peek()[1] == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take()[1] == "}":
                    return bits
        kind, value, _, _ = self.take()
        if kind == "literal":
            width, _, digits = value.partition("'")
            base = digits.lstrip("sS")[0].lower()
            number = int(digits.lstrip("sS")[1:].replace("_", "").replace("x", "0").replace("z", "0"),
                         {"b": 2, "o": 8, "d": 10, "h": 16}[base])
            width = int(width) if width else 32
            return [f"constant:{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        if kind == "number":
            return [f"constant:{(int(value) >> bit) & 1}" for bit in range(31, -1, -1)]
        if kind not in ("name", "escaped"):
            raise TraceError(f"unexpected '{value}' in a connection of {module.name}")
        if self.peek()[1] != "[":
            return module.port_bits(value)
        self.take("[")
        msb = int(self.take()[1])
        lsb = msb
        if self.peek()[1] == ":":
            self.take(":")
            lsb = int(self.take()[1])
        self.take("]")
        step = -1 if msb >= lsb else 1
        return [f"{value}[{bit}]" for bit in range(msb, lsb + step, step)]

    def assign(self, module):
        self.take("assign")
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            raise TraceError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
        for target, source in zip(left, right):
            module.join(source, target)

    def instance(self, module):
        cell = self.identifier()
        if self.peek()[1] == "#":
            self.take("#")
            depth = 0
            while True:
                value = self.take()[1]
                depth += {"(": 1, ")": -1}.get(value, 0)
                if depth == 0:
                    break
        start = self.peek()[2]
        instance = Instance(cell, self.identifier(), None)
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            instance.pins[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        end = self.take(";")[3]
        instance.span = (start, end)
        module.instances.append(instance)


def pin_bits(instance, blocks):
    """Map each connected pin bit of an instance to its net."""
    mapped = {}
    block = blocks.get(instance.cell)
    for pin, bits in instance.pins.items():
        if block is not None and pin in block.ranges:
            names = block.port_bits(pin)
            if len(names) != len(bits):
                raise TraceError(f"{instance.name}: {pin} has {len(bits)} bits, {block.name} declares {len(names)}")
            mapped.update(zip(names, bits))
        elif len(bits) == 1:
            mapped[pin] = bits[0]
        else:
            mapped.update((f"{pin}[{len(bits) - 1 - offset}]", net) for offset, net in enumerate(bits))
    return mapped


class Tracer:
    def __init__(self, module, blocks, block_chains, scan_out):
        self.module = module
        self.blocks = blocks
        self.block_chains = block_chains
        self.loads = {}
        self.outputs = {}
        self.pin_nets = {}
        for instance in module.instances:
            nets = {pin: module.find(net) for pin, net in pin_bits(instance, blocks).items()}
            self.pin_nets[instance.name] = nets
            for pin, net in nets.items():
                self.loads.setdefault(net, []).append((instance, pin))
        for bit in module.port_bits(scan_out):
            self.outputs[module.find(bit)] = bit

    def follow(self, net, inverted):
        """Scan inputs and output ports reached from a net through buffers and inverters."""
        reached = []
        pending = [(net, inverted)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs:
                reached.append(("port", self.outputs[net], inverted))
            for instance, pin in self.loads.get(net, []):
                if PASS_THROUGH.match(instance.cell) and pin == "A":
                    output = "Y" if "_inv_" in instance.cell else "X"
                    driven = self.pin_nets[instance.name].get(output)
                    if driven is not None:
                        pending.append((driven, inverted ^ (output == "Y")))
                elif SCAN_FLOP.match(instance.cell) and pin == "SCD":
                    reached.append(("flop", instance, inverted))
                elif instance.cell in self.block_chains and pin in self.block_chains[instance.cell]:
                    reached.append(("block", (instance, pin), inverted))
        return reached

    def chain(self, scan_in, scan_out):
        """Length, inversion and elements of the chain from one scan input port bit."""
        net = self.module.find(scan_in)
        inverted = False
        length = 0
        where = scan_in
        members = []
        visited = set()
        while True:
            reached = self.follow(net, inverted)
            if not reached:
                raise TraceError(f"chain {scan_in} is broken after {where}: it reaches no scan input and no scan output")
            if len(reached) > 1:
                names = ", ".join(describe(kind, item) for kind, item, _ in reached[:4])
                raise TraceError(f"chain {scan_in} branches after {where} to {names}")
            kind, item, inverted = reached[0]
            if kind == "port":
                if item != scan_out:
                    raise TraceError(f"chain {scan_in} ends at {item}, not at {scan_out}")
                return length, inverted, members
            if kind == "flop":
                if item.name in visited:
                    raise TraceError(f"chain {scan_in} returns to {item.name}")
                visited.add(item.name)
                members.append(item.name)
                length += 1
                where = item.name
                nets = self.pin_nets[item.name]
                if "Q" in nets:
                    net = nets["Q"]
                elif "Q_N" in nets:
                    net = nets["Q_N"]
                    inverted = not inverted
                else:
                    raise TraceError(f"chain {scan_in} is broken at {item.name}: no Q is connected")
                continue
            instance, pin = item
            block_length, block_inverted, exit_port, block_members = self.block_chains[instance.cell][pin]
            if f"{instance.name}:{pin}" in visited:
                raise TraceError(f"chain {scan_in} enters {instance.name} at {pin} twice")
            visited.add(f"{instance.name}:{pin}")
            members.extend(f"{instance.name}/{name}" for name in block_members)
            length += block_length
            inverted ^= block_inverted
            where = f"{instance.name}/{exit_port}"
            net = self.pin_nets[instance.name].get(exit_port)
            if net is None:
                raise TraceError(f"chain {scan_in} is broken at {where}: the pin is not connected")


def describe(kind, item):
    if kind == "port":
        return item
    if kind == "flop":
        return item.name
    return f"{item[0].name}/{item[1]}"


def trace_module(module, blocks, block_chains, scan_in, scan_out):
    """Every chain of a module, checked for coverage of its scan flops."""
    if scan_in not in module.ranges and scan_in not in module.direction:
        raise TraceError(f"no scan chain found: {module.name} has no port {scan_in}")
    if scan_out not in module.ranges and scan_out not in module.direction:
        raise TraceError(f"no scan chain found: {module.name} has no port {scan_out}")
    inputs = module.port_bits(scan_in)
    outputs = module.port_bits(scan_out)
    if len(inputs) != len(outputs):
        raise TraceError(f"{module.name} has {len(inputs)} scan inputs and {len(outputs)} scan outputs")
    tracer = Tracer(module, blocks, block_chains, scan_out)
    chains = {}
    on_chain = set()
    for scan_input, scan_output in zip(inputs, outputs):
        length, inverted, members = tracer.chain(scan_input, scan_output)
        chains[scan_input] = (length, inverted, scan_output, members)
        on_chain.update(members)

    # spare flops wait for an ECO with their scan enable tied low, so they join no chain
    flops = [instance.name for instance in module.instances
             if SCAN_FLOP.match(instance.cell) and not SPARE.match(instance.name)]
    missing = [name for name in flops if name not in on_chain]
    if missing:
        raise TraceError(f"{len(missing)} of {len(flops)} scan flops of {module.name} are on no chain, "
                         f"for example {', '.join(missing[:3])}")
    plain = [instance.name for instance in module.instances if PLAIN_FLOP.match(instance.cell)]
    if plain:
        raise TraceError(f"{len(plain)} flops of {module.name} have no scan input, for example {plain[0]}")
    if not any(length for length, _, _, _ in chains.values()):
        raise TraceError(f"no scan chain found: no chain of {module.name} holds a scan flop")
    return chains


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    return Parser(text).parse(), text


def testbench_files(module, chains, arguments):
    index = {bit: number for number, bit in enumerate(reversed(module.port_bits(arguments.scan_in)))}
    lengths = [0] * len(index)
    inverted = [0] * len(index)
    for scan_input, (length, invert, _, _) in chains.items():
        lengths[index[scan_input]] = length
        inverted[index[scan_input]] = int(invert)
    longest = max(lengths)
    pattern = longest + arguments.extra
    with open(f"{arguments.out}/chains.vh", "w") as handle:
        handle.write(f"// written by checks/scan_shift/trace_chains.py from {arguments.netlist}\n")
        handle.write(f"localparam CHAINS = {len(lengths)};\n")
        handle.write(f"localparam PATTERN = {pattern};\n")
        handle.write(f"localparam CYCLES = {pattern + longest};\n")
        packed = ", ".join(f"32'd{length}" for length in reversed(lengths))
        handle.write(f"localparam [32*CHAINS-1:0] LENGTHS = {{{packed}}};\n")
        bits = "".join(str(bit) for bit in reversed(inverted))
        handle.write(f"localparam [CHAINS-1:0] INVERTED = {len(inverted)}'b{bits};\n")

    connections = []
    for port in module.ports:
        direction = module.direction.get(port)
        if port == arguments.scan_in:
            connections.append(f".{port}(scan_in)")
        elif port == arguments.scan_out:
            connections.append(f".{port}(scan_out)")
        elif direction == "output":
            connections.append(f".{port}()")
        elif port in arguments.clocks:
            connections.append(f".{port}(shift_clock)")
        elif port in arguments.high:
            connections.append(f".{port}(1'b1)")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            raise TraceError(f"port {port} of {module.name} has no direction")
    with open(f"{arguments.out}/dut.vh", "w") as handle:
        handle.write(f"// written by checks/scan_shift/trace_chains.py from {arguments.netlist}\n")
        handle.write(f"{module.name} dut (\n  " + ",\n  ".join(connections) + "\n);\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="netlist of a module instantiated by the top")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--clocks", nargs="*", default=[])
    parser.add_argument("--high", nargs="*", default=[], help="inputs held at 1 while shifting")
    parser.add_argument("--extra", type=int, default=100, help="pattern bits beyond the longest chain")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        blocks = {}
        block_chains = {}
        for path in arguments.block:
            modules, _ = read_netlist(path)
            for name, module in modules.items():
                if name == arguments.top:
                    continue
                blocks[name] = module
                block_chains[name] = {}
                traced = trace_module(module, {}, {}, arguments.scan_in, arguments.scan_out)
                for scan_input, (length, inverted, scan_output, members) in reversed(traced.items()):
                    block_chains[name][scan_input] = (length, inverted, scan_output, members)
                    print(f"block {name} chain {scan_input} to {scan_output}: {length} flops"
                          + (", inverted" if inverted else ""))

        modules, _ = read_netlist(arguments.netlist)
        if arguments.top not in modules:
            raise TraceError(f"no module {arguments.top} in {arguments.netlist}")
        top = modules[arguments.top]
        for instance in top.instances:
            if instance.cell in modules and instance.cell not in blocks:
                raise TraceError(f"{instance.name} is a {instance.cell}, which is not flattened: pass its netlist with --block")
        chains = trace_module(top, blocks, block_chains, arguments.scan_in, arguments.scan_out)
        for scan_input, (length, inverted, scan_output, _) in reversed(chains.items()):
            print(f"chain {scan_input} to {scan_output}: {length} flops" + (", inverted" if inverted else ""))
        testbench_files(top, chains, arguments)
    except TraceError as error:
        print(f"SCAN FAIL trace: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
