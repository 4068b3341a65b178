#!/usr/bin/env python3
"""Write the scan chains of a routed netlist as STIL scan structures."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "checks", "scan_shift"))
from trace_chains import PASS_THROUGH, TraceError, pin_bits, read_netlist, trace_module  # noqa: E402

CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Clocks:
    """The input port behind each register's clock pin, through buffers and clock gates."""

    def __init__(self, module, blocks):
        self.module = module
        self.inputs = {}
        for port in module.ports:
            if module.direction.get(port) == "input":
                for bit in module.port_bits(port):
                    self.inputs[module.find(bit)] = bit
        self.drivers = {}
        self.nets = {}
        for instance in module.instances:
            nets = {pin: module.find(net) for pin, net in pin_bits(instance, blocks).items()}
            self.nets[instance.name] = nets
            for pin in ("X", "Y", "GCLK"):
                if pin in nets:
                    self.drivers[nets[pin]] = instance

    def port(self, instance_name, pin):
        net = self.nets[instance_name].get(pin)
        if net is None:
            raise TraceError(f"{instance_name} has no {pin} connected")
        while net not in self.inputs:
            driver = self.drivers.get(net)
            if driver is None:
                raise TraceError(f"the clock of {instance_name} has no driver on {net}")
            if PASS_THROUGH.match(driver.cell):
                net = self.nets[driver.name]["A"]
            elif CLOCK_GATE.match(driver.cell):
                net = self.nets[driver.name]["CLK"]
            else:
                raise TraceError(f"the clock of {instance_name} runs through {driver.name}, a {driver.cell}")
        return self.inputs[net]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", help="netlist of the hardened block that the top instantiates")
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--held", nargs="*", default=[], help="inputs held at 1 while shifting")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        blocks = {}
        block_chains = {}
        block_clocks = {}
        if arguments.block:
            modules, _ = read_netlist(arguments.block)
            for name, module in modules.items():
                blocks[name] = module
                block_chains[name] = trace_module(module, {}, {}, "scan_in", "scan_out")
                clocks = Clocks(module, {})
                block_clocks[name] = {member: clocks.port(member, "CLK")
                                      for chain in block_chains[name].values() for member in chain[3]}

        modules, _ = read_netlist(arguments.netlist)
        if arguments.top not in modules:
            raise TraceError(f"no module {arguments.top} in {arguments.netlist}")
        top = modules[arguments.top]
        chains = trace_module(top, blocks, block_chains, "scan_in", "scan_out")
        clocks = Clocks(top, blocks)
        instances = {instance.name: instance for instance in top.instances}

        def clock_of(member):
            if member in instances:
                return clocks.port(member, "CLK")
            instance_name, _, inner = member.partition("/")
            instance = instances.get(instance_name)
            if instance is None or instance.cell not in block_clocks:
                raise TraceError(f"{member} is neither a register nor in a block of {arguments.top}")
            return clocks.port(instance_name, block_clocks[instance.cell][inner])

        order = sorted(chains, key=lambda bit: int(re.search(r"\[(\d+)\]", bit).group(1)))
        lines = ["STIL 1.0;", "", "Header {", f'  Title "{arguments.top} scan chains";',
                 f'  Source "written by flow/scripts/scan_chains.py from {os.path.basename(arguments.netlist)}'
                 + (f' and {os.path.basename(arguments.block)}' if arguments.block else "") + '";']
        if arguments.held:
            lines.append(f"  Ann {{* held at 1 while shifting: {', '.join(arguments.held)} *}}")
        lines += ["}", "", "Signals {"]
        used = set()
        summary = []
        for scan_input in order:
            length, inverted, scan_output, members = chains[scan_input]
            domains = sorted({clock_of(member) for member in members})
            if len(domains) != 1:
                raise TraceError(f"chain {scan_input} holds registers of {', '.join(domains) or 'no clock'}")
            chains[scan_input] = (length, inverted, scan_output, members, domains[0])
            used.add(domains[0])
            summary.append(f"chain {scan_input} to {scan_output}: {length} registers on {domains[0]}"
                           + (", inverted" if inverted else ""))
        for name in sorted(used) + [arguments.enable] + arguments.held:
            lines.append(f'  "{name}" In;')
        for scan_input in order:
            lines.append(f'  "{scan_input}" In;')
        for scan_input in order:
            lines.append(f'  "{chains[scan_input][2]}" Out;')
        lines += ["}", "", "ScanStructures {"]
        for number, scan_input in enumerate(order):
            length, inverted, scan_output, members, clock = chains[scan_input]
            lines += [f'  ScanChain "chain{number}" {{', f"    ScanLength {length};",
                      f'    ScanIn "{scan_input}";', f'    ScanOut "{scan_output}";',
                      f'    ScanEnable "{arguments.enable}";', f'    ScanMasterClock "{clock}";',
                      f"    ScanInversion {int(inverted)};", "    ScanCells"]
            lines += [f'      "{plain(member).replace("/" + chr(92), "/")}"' for member in members]
            lines[-1] += ";"
            lines.append("  }")
        lines.append("}")
        with open(arguments.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        for line in summary:
            print(line)
        print(f"chains: {len(order)} chains written to {arguments.out}")
    except TraceError as error:
        print(f"chains: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
