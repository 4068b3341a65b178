#!/usr/bin/env python3
"""Write a copy of a netlist with one scan fault, for the check's bad inputs."""

import argparse
import re
import sys

from trace_chains import Tracer, TraceError, read_netlist


def pin_text(text, span, pin):
    match = re.compile(r"\.%s\s*\(([^()]*)\)" % pin).search(text, span[0], span[1])
    if match is None:
        raise TraceError(f"no pin {pin} in the instance at offset {span[0]}")
    return match


def replace_pin(text, span, pin, value):
    match = pin_text(text, span, pin)
    return text[:match.start(1)] + value + text[match.end(1):]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--fault", required=True, choices=["cut", "swap", "enable", "clock", "ports"])
    parser.add_argument("--chain", type=int, default=0)
    arguments = parser.parse_args()

    modules, text = read_netlist(arguments.netlist)
    module = modules[arguments.top]

    if arguments.fault == "ports":
        text = re.sub(r"\bscan_(in|out)\b", r"shift_\1", text)
        print("scan ports renamed to shift_in and shift_out")
    else:
        scan_in = f"scan_in[{arguments.chain}]"
        scan_out = f"scan_out[{arguments.chain}]"
        _, _, members = Tracer(module, {}, {}, "scan_out").chain(scan_in, scan_out)
        spans = {instance.name: instance.span for instance in module.instances}
        middle = members[len(members) // 2]

        # the link into the middle flop is left open
        if arguments.fault == "cut":
            text = replace_pin(text, spans[middle], "SCD", "")
            print(f"{scan_in}: SCD of {middle} left open")

        # two flops a third of the chain apart take each other's scan input, which
        # closes the flops between them into a loop
        elif arguments.fault == "swap":
            first = members[len(members) // 3]
            second = members[2 * len(members) // 3]
            first_net = pin_text(text, spans[first], "SCD").group(1)
            second_net = pin_text(text, spans[second], "SCD").group(1)
            later, earlier = sorted([(spans[first], first_net), (spans[second], second_net)], reverse=True)
            text = replace_pin(text, later[0], "SCD", earlier[1])
            text = replace_pin(text, earlier[0], "SCD", later[1])
            print(f"{scan_in}: scan inputs of {first} and {second} swapped")

        # the netlist still traces, so only the simulation can see these
        elif arguments.fault == "enable":
            text = replace_pin(text, spans[middle], "SCE", "1'b0")
            print(f"{scan_in}: SCE of {middle} tied low")
        else:
            text = replace_pin(text, spans[middle], "CLK", "1'b0")
            print(f"{scan_in}: CLK of {middle} tied low")

    with open(arguments.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
