#!/usr/bin/env python3
"""Map the synthesized patch onto free spare cells of the released top.

Each patch cell takes a free spare of its own master within reach of the
patch's pins. Of all such assignments, the one with the least estimated wire
is taken. The result is a list of connections for the ECO stage and a short
report. With too few spares in reach it stops and says what was missing."""
import argparse
import itertools
import json
import sys


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def read_points(path):
    spares, pins, loads = {}, {}, {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == 'spare':
            name, master, free, x, y = words[1:]
            spares[name] = (master, free == '1', (float(x), float(y)))
        elif words[0] == 'pin':
            port, net, pin, x, y = words[1:]
            pins.setdefault(port, (net, []))[1].append((pin, (float(x), float(y))))
        elif words[0] == 'load':
            port, pin, x, y = words[1:]
            loads.setdefault(port, []).append((pin, (float(x), float(y))))
        else:
            raise SystemExit(f'map_patch: line not understood in {path}: {line.strip()}')
    return spares, pins, loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist', help='the patch as written by yosys write_json')
    parser.add_argument('points', help='spares and pins, from patch_points.tcl')
    parser.add_argument('--module', required=True)
    parser.add_argument('--reach', type=float, required=True, help='um from the pins\' centre')
    parser.add_argument('--prefix', required=True, help='name prefix of new nets')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    module = json.load(open(args.netlist))['modules'][args.module]
    spares, pins, loads = read_points(args.points)

    # patch nets: ports meet the released nets, the rest are new
    net_of_bit = {}
    for port, info in module['ports'].items():
        if len(info['bits']) != 1:
            raise SystemExit(f'map_patch: port {port} is not one bit')
        bit = info['bits'][0]
        if info['direction'] == 'input':
            if port not in pins:
                raise SystemExit(f'map_patch: input {port} has no net in the points file')
            net_of_bit[bit] = ('input', port)
        else:
            if port not in loads:
                raise SystemExit(f'map_patch: output {port} has no pins in the points file')
            net_of_bit[bit] = ('output', port)
    cells = []
    for name, cell in sorted(module['cells'].items()):
        connections = {}
        for pin, bits in cell['connections'].items():
            if len(bits) != 1 or isinstance(bits[0], str):
                raise SystemExit(f'map_patch: {name}.{pin} is a constant or a bus')
            bit = bits[0]
            net_of_bit.setdefault(bit, ('new', f'{args.prefix}_{bit}'))
            connections[pin] = bit
        cells.append((name, cell['type'], connections))

    # spares in reach, nearest first
    placed = [xy for net, found in pins.values() for _, xy in found] + [xy for found in loads.values() for _, xy in found]
    centre = (sum(x for x, _ in placed) / len(placed), sum(y for _, y in placed) / len(placed))
    candidates = {}
    short = []
    for master in sorted({kind for _, kind, _ in cells}):
        needed = sum(1 for _, kind, _ in cells if kind == master)
        free = sorted((manhattan(xy, centre), name) for name, (kind, is_free, xy) in spares.items()
                      if kind == master and is_free)
        near = [name for distance, name in free if distance <= args.reach]
        if len(near) < needed:
            nearest = ', '.join(f'{name} at {distance:.0f} um' for distance, name in free[:needed])
            short.append(f'{master}: {needed} needed, {len(near)} free within {args.reach:.0f} um '
                         f'(nearest {nearest or "none"})')
        candidates[master] = near[:needed + 4]
    if short:
        print('map_patch: the spares within reach cannot build the patch', file=sys.stderr)
        for line in short:
            print('  ' + line, file=sys.stderr)
        sys.exit(1)

    # Estimated wire of one assignment: each input from the nearest pin of
    # its net, and the bounding box of each new net and of the output. The
    # longest connection counts first, since a long wire to a spare's small
    # input gate breaks the antenna rule, and the total next.
    def cost(assignment):
        where = {cell: spares[spare][2] for cell, spare in assignment.items()}
        ends = {}
        lengths = []
        for name, _, connections in cells:
            for pin, bit in connections.items():
                kind, port = net_of_bit[bit]
                if kind == 'input':
                    lengths.append(min(manhattan(where[name], xy) for _, xy in pins[port][1]))
                else:
                    ends.setdefault(bit, []).append(where[name])
        for bit, points in ends.items():
            kind, port = net_of_bit[bit]
            if kind == 'output':
                points = points + [xy for _, xy in loads[port]]
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            lengths.append(max(xs) - min(xs) + max(ys) - min(ys))
        return max(lengths), sum(lengths)

    groups = {}
    for name, master, _ in cells:
        groups.setdefault(master, []).append(name)
    best = None
    choices = [[dict(zip(names, chosen)) for chosen in itertools.permutations(candidates[master], len(names))]
               for master, names in sorted(groups.items())]
    for combination in itertools.product(*choices):
        assignment = {}
        for part in combination:
            assignment.update(part)
        value = cost(assignment)
        if best is None or value < best[0]:
            best = (value, assignment)
    (longest, estimate), assignment = best

    def net_name(bit):
        kind, name = net_of_bit[bit]
        if kind == 'input':
            return pins[name][0]
        if kind == 'output':
            return f'{args.prefix}_{name}'
        return name

    with open(args.tcl, 'w') as out:
        for name, master, connections in cells:
            pairs = ' '.join(f'{pin} {{{net_name(bit)}}}' for pin, bit in sorted(connections.items()))
            out.write(f'eco_use {assignment[name]} {{{pairs}}}\n')
        for port, found in sorted(loads.items()):
            out.write(f'eco_move {{{" ".join(pin for pin, _ in found)}}} {args.prefix}_{port}\n')

    with open(args.report, 'w') as out:
        out.write(f'patch of {len(cells)} cells, pins centred at ({centre[0]:.1f}, {centre[1]:.1f}) um, '
                  f'reach {args.reach:.0f} um, estimated new wire {estimate:.0f} um, longest connection {longest:.0f} um\n')
        for name, master, _ in cells:
            spare = assignment[name]
            xy = spares[spare][2]
            out.write(f'{name:8} {master:16} {spare:22} at ({xy[0]:.1f}, {xy[1]:.1f}) um, '
                      f'{manhattan(xy, centre):.0f} um from the centre\n')
    print(open(args.report).read(), end='')


if __name__ == '__main__':
    main()
