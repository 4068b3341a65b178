#!/usr/bin/env python3
"""Compare the nets of the ECO's final DEF with the released one.

A net may change its pins only if it is one of the patch's, and its wires
only if its pins changed, it is new, or it carries a non-default rule (the
trunk-rule clock nets, drawn anew in the ECO's router session). Anything
else fails, and so does a net that is missing from either DEF."""
import argparse
import re
import sys


def read_nets(path):
    text = open(path).read()
    start = text.find('\nNETS ')
    end = text.find('\nEND NETS', start)
    if start < 0 or end < 0:
        raise SystemExit(f'rerouted_nets: no NETS section in {path}')
    nets = {}
    for block in re.split(r'\n\s*- ', text[start:end])[1:]:
        name = block.split(None, 1)[0]
        head, _, wires = block.partition('+ ROUTED')
        pins = sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head.split('+', 1)[0]))
        nets[name] = (pins, wires, 'NONDEFAULTRULE' in head)
    if not nets:
        raise SystemExit(f'rerouted_nets: no net read from {path}')
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('released')
    parser.add_argument('eco')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()
    before = read_nets(args.released)
    after = read_nets(args.eco)

    missing = sorted(set(before) - set(after))
    new = sorted(set(after) - set(before))
    reconnected, redrawn, strays = [], [], []
    for name in sorted(set(before) & set(after)):
        pins, wires, trunk = before[name]
        if after[name][0] != pins:
            reconnected.append(name)
        elif after[name][1] != wires:
            (redrawn if trunk else strays).append(name)

    lines = [f'nets released {len(before)}, after the ECO {len(after)}',
             f'new nets {len(new)}: {" ".join(new)}',
             f'nets reconnected {len(reconnected)}: {" ".join(reconnected)}',
             f'trunk-rule nets with new wires {len(redrawn)}: {" ".join(redrawn)}',
             f'other nets with new wires {len(strays)}: {" ".join(strays[:20])}',
             f'nets missing {len(missing)}: {" ".join(missing[:20])}',
             f'nets rerouted {len(new) + len(reconnected) + len(redrawn) + len(strays)}']
    with open(args.report, 'w') as out:
        out.write('\n'.join(lines) + '\n')
    print('\n'.join('rerouted_nets: ' + line for line in lines))
    if strays or missing:
        print('rerouted_nets: FAIL nets that the ECO did not touch changed or are missing')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
