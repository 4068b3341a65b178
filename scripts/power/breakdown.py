#!/usr/bin/env python3
import argparse
import csv
import json
import math
import os
import re
import sys
from collections import defaultdict

FIGURES = [
    ("power_mw", "total"),
    ("internal_power_mw", "internal"),
    ("switching_power_mw", "switching"),
    ("leakage_power_mw", "leakage"),
    ("clock_power_mw", "clock network"),
    ("sequential_power_mw", "sequential"),
    ("combinational_power_mw", "combinational"),
    ("macro_power_mw", "macro"),
]

INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# tail of activity.tcl that applies the table, accepted as written and nothing else
ACTIVITY_TAIL = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] "
    "sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
    "}",
]

CLOCK_TOOL_PREFIXES = ("clkbuf_", "clkload", "delaybuf_", "clknet_")
LANE_CELL = "read_lane"
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna)")
WORDS_PER_BANK = 8
IDLE_TOGGLE_RATE = 0.01


class BreakdownError(Exception):
    pass


def fail(message):
    raise BreakdownError(message)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")
    if math.isnan(value) or math.isinf(value):
        fail(f"{where}: '{text}' is not a finite number")
    return value


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# sign-off report

def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(f"{path} has no figures table")
    power = report.get("checks", {}).get("power", {})
    if power.get("status") != "pass":
        fail(f"{path}: the power check says '{power.get('status', 'nothing')}', not pass")
    wanted = [name for name, _ in FIGURES] + ["workload_ns", "workload_energy_nj"]
    for name in wanted:
        value = figures.get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            fail(f"{path} has no figure {name}")
    return {
        "path": path,
        "name": report.get("name", "?"),
        "top": report.get("top"),
        "figures": figures,
        "notes": power.get("notes", []),
        "inputs": report.get("inputs", {}),
    }


def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    reader = csv.reader(read_text(path).splitlines(), delimiter="\t")
    header = next(reader, None)
    if header != INSTANCE_COLUMNS:
        fail(f"{path}: the header is {header}, not {INSTANCE_COLUMNS}")
    rows = {}
    for line, fields in enumerate(reader, start=2):
        where = f"{path} line {line}"
        if len(fields) != len(INSTANCE_COLUMNS):
            fail(f"{where}: {len(fields)} columns, not {len(INSTANCE_COLUMNS)}")
        internal, switching, leakage, total = (number(value, where) for value in fields[2:])
        if abs(internal + switching + leakage - total) > 1e-5 * abs(total) + 1e-15:
            fail(f"{where}: the parts do not add up to the total")
        rows[fields[0]] = {
            "cell": fields[1],
            "internal": internal * 1e3,
            "switching": switching * 1e3,
            "leakage": leakage * 1e3,
            "total": total * 1e3,
        }
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def read_groups(folder):
    path = os.path.join(folder, "power", "clocks.log")
    groups = defaultdict(set)
    finished = False
    for line in read_text(path).splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "GROUP" and len(fields) == 3 and fields[1] in ("clock", "sequential"):
            groups[fields[1]].add(fields[2])
        elif fields[0] == "CLOCK" and len(fields) == 4:
            continue
        elif line.strip() == "SCRIPT FINISHED":
            finished = True
        else:
            fail(f"{path}: unread line '{line.strip()}'")
    if not finished:
        fail(f"{path} does not end with SCRIPT FINISHED")
    for group in ("clock", "sequential"):
        if not groups[group]:
            fail(f"{path} has no {group} group")
    return groups


def read_activity(folder):
    path = os.path.join(folder, "activity", "activity.tcl")
    activity = {}
    tail = []
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    for number_of_line, line in enumerate(read_text(path).splitlines(), start=1):
        match = pattern.match(line)
        if match and not tail:
            where = f"{path} line {number_of_line}"
            activity[match.group(1).replace("\\", "")] = (number(match.group(2), where), number(match.group(3), where))
        else:
            tail.append(line.strip())
    if tail != ACTIVITY_TAIL:
        fail(f"{path}: unread lines after the table: {tail[:3]}")
    if "clk" not in activity:
        fail(f"{path} has no activity of the clk port")
    return activity


def activity_of(activity, path, instance, pin):
    key = f"{instance}/{pin}".replace("/", ".")
    if key not in activity:
        fail(f"{path}: no activity for {instance}/{pin}")
    return activity[key]


# liberty and netlist

def power_libraries(folder):
    path = os.path.join(folder, "power", "power.tcl")
    match = re.search(r"^set ::so::libs \[list (.+)\]$", read_text(path), re.M)
    if not match:
        fail(f"{path} names no libraries")
    return re.findall(r'"([^"]+)"', match.group(1))


def read_directions(paths):
    directions = {}
    header = re.compile(r'^\s*(cell|pin|bus)\s*\(\s*"?([^")]+?)"?\s*\)')
    attribute = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?\s*;')
    for path in paths:
        cell = None
        pin = None
        for line in read_text(path).splitlines():
            match = header.match(line)
            if match:
                if match.group(1) == "cell":
                    cell = match.group(2)
                    directions.setdefault(cell, {})
                    pin = None
                else:
                    pin = re.sub(r"\[\d+\]$", "", match.group(2))
                continue
            match = attribute.match(line)
            if match and cell and pin:
                directions[cell].setdefault(pin, match.group(1))
    return directions


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=#]")


def read_netlist(folder):
    path = os.path.join(folder, "layout", "final.v")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", read_text(path), flags=re.S)
    tokens = TOKEN.findall(text)
    unread = TOKEN.sub(" ", text).split()
    if unread:
        fail(f"{path}: unread text '{unread[0]}'")
    tokens.append("")
    position = 0
    ports = {}
    aliases = {}
    instances = {}

    def take(expected=None):
        nonlocal position
        if position >= len(tokens) - 1:
            fail(f"{path}: unexpected end")
        token = tokens[position]
        if expected is not None and token != expected:
            fail(f"{path}: '{expected}' expected, '{token}' found near token {position}")
        position += 1
        return token

    def name(token):
        return token[1:] if token.startswith("\\") else token

    def reference():
        token = take()
        if token == "{":
            bits = []
            while True:
                bits.extend(reference())
                token = take()
                if token == "}":
                    return bits
                if token != ",":
                    fail(f"{path}: ',' or '}}' expected in a concatenation, '{token}' found")
        if "'" in token:
            return [None]
        net = name(token)
        if position < len(tokens) and tokens[position] == "[":
            take("[")
            index = take()
            take("]")
            net = f"{net}[{index}]"
        return [net]

    take("module")
    take()
    while take() != ";":
        pass
    while True:
        keyword = take()
        if keyword == "endmodule":
            break
        if keyword in ("input", "output", "inout", "wire"):
            width = None
            if tokens[position] == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                width = (high, low)
            while True:
                signal = name(take())
                if keyword != "wire":
                    if width:
                        for bit in range(min(width), max(width) + 1):
                            ports[f"{signal}[{bit}]"] = keyword
                    else:
                        ports[signal] = keyword
                token = take()
                if token == ";":
                    break
                if token != ",":
                    fail(f"{path}: ',' or ';' expected in a declaration, '{token}' found")
            continue
        if keyword == "assign":
            target = reference()
            take("=")
            source = reference()
            take(";")
            if len(target) != 1 or len(source) != 1:
                fail(f"{path}: an assign of more than one bit is not read")
            aliases[target[0]] = source[0]
            continue
        cell = keyword
        instance = name(take())
        take("(")
        pins = {}
        while tokens[position] != ")":
            take(".")
            pin = take()
            take("(")
            bits = [] if tokens[position] == ")" else reference()
            take(")")
            pins[pin] = bits
            if tokens[position] == ",":
                take(",")
        take(")")
        take(";")
        instances[instance] = {"cell": cell, "pins": pins}
    if position != len(tokens) - 1:
        fail(f"{path}: text after the first module")
    if not instances:
        fail(f"{path} holds no instance")
    return {"path": path, "ports": ports, "aliases": aliases, "instances": instances}


class Netlist:
    def __init__(self, raw, directions):
        self.path = raw["path"]
        self.ports = raw["ports"]
        self.instances = raw["instances"]
        self.driver = {}
        self.sinks = defaultdict(list)
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(dict)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
        for instance, entry in self.instances.items():
            cell = entry["cell"]
            if cell not in directions:
                if cell.startswith("sg13g2_fill") or cell.startswith("sg13g2_decap"):
                    continue
                fail(f"{self.path}: cell {cell} of {instance} is in no Liberty file of the power run")
            for pin, bits in entry["pins"].items():
                direction = directions[cell].get(pin)
                if direction is None:
                    fail(f"{self.path}: pin {pin} of cell {cell} has no direction in the Liberty files")
                for index, net in enumerate(bits):
                    if net is None:
                        continue
                    pin_name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    if direction == "output":
                        self.driver[net] = (instance, pin_name)
                        self.outputs[instance].append((pin_name, net))
                    else:
                        self.sinks[net].append((instance, pin_name))
                        self.inputs[instance][pin_name] = net
        for target, source in raw["aliases"].items():
            if source in self.driver and target not in self.driver:
                self.driver[target] = self.driver[source]

    def cell(self, instance):
        return self.instances[instance]["cell"]

    def single_output(self, instance):
        outputs = self.outputs.get(instance, [])
        return outputs[0] if len(outputs) == 1 else None


def is_buffer(cell):
    return re.match(r"sg13g2_(buf|inv|dlygate)", cell) is not None


def is_gate(cell):
    return re.match(r"sg13g2_.*lgcp", cell) is not None


def clock_source(netlist, instance, pin):
    net = netlist.inputs[instance].get(pin)
    for _ in range(200):
        if net is None:
            return ("none", None)
        driver = netlist.driver.get(net)
        if driver is None:
            return ("none", net)
        if driver[0] == "port":
            return ("port", driver[1])
        cell = netlist.cell(driver[0])
        if is_gate(cell):
            return ("gate", driver[0])
        if is_buffer(cell):
            net = netlist.inputs[driver[0]].get("A")
            continue
        return ("logic", driver[0])
    fail(f"{netlist.path}: the clock of {instance} loops")


# kinds of cell

def unit_of(instance):
    if "/" not in instance or instance.startswith(CLOCK_TOOL_PREFIXES):
        return "(top level)"
    return instance.split("/", 1)[0]


def leaf(instance):
    return instance.rsplit("/", 1)[-1] if not instance.startswith(CLOCK_TOOL_PREFIXES) else instance


def classify(instance, cell, groups, lane_net_buffers):
    name = leaf(instance)
    if cell.startswith("RM_IHPSG13_"):
        return "SRAMs"
    if cell == LANE_CELL:
        return "lane partitions"
    if PHYSICAL.match(cell) or cell.startswith("sg13g2_tie"):
        return "tie, fill and antenna cells"
    if instance in groups["clock"]:
        if is_gate(cell):
            return "clock gates"
        if re.match(r"clkload\d+$", name):
            return "clock tree dummy loads"
        if re.match(r"(delaybuf_\d+|root_delay_\d+$)", name):
            return "clock tree delay buffers"
        return "clock buffers"
    if name.startswith("spare_") or instance.startswith("spare_"):
        return "spare cells"
    if instance in groups["sequential"]:
        if re.match(r"sg13g2_sdf", cell):
            return "scan flops"
        return "other registers"
    if re.match(r"(input|output)\d+$", name) or re.search(r"_port_buffer\d*$", name) \
            or re.match(r"scan_(in|out)_\d+_buffer$", name):
        return "port buffers"
    if re.match(r"hold\d+$", name):
        return "hold buffers"
    if re.match(r"(place|wire|fanout|load_slew|split|rebuffer|max_cap|max_length)\d+$", name) and is_buffer(cell):
        if instance in lane_net_buffers:
            return "repeaters on lane nets"
        return "repair buffers"
    return "other logic"


KIND_ORDER = [
    "clock buffers", "clock gates", "clock tree dummy loads", "clock tree delay buffers", "scan flops",
    "other registers", "SRAMs", "port buffers", "repeaters on lane nets", "repair buffers", "hold buffers",
    "spare cells", "other logic", "tie, fill and antenna cells",
]


def lane_nets(netlist, clock):
    # buffers from a lane's input pin back to the logic that drives it, and from an output pin on to its loads
    buffers = {}
    drivers = defaultdict(set)
    lanes = [instance for instance, entry in netlist.instances.items() if entry["cell"] == LANE_CELL]
    for lane in lanes:
        for pin, net in netlist.inputs[lane].items():
            port = re.sub(r"\[\d+\]$", "", pin)
            for _ in range(1000):
                driver = netlist.driver.get(net)
                if driver is None or driver[0] == "port" or driver[0] in clock:
                    break
                if not is_buffer(netlist.cell(driver[0])):
                    drivers[port].add(driver[0])
                    break
                buffers.setdefault(driver[0], port)
                net = netlist.inputs[driver[0]].get("A")
        for pin, net in netlist.outputs.get(lane, []):
            port = re.sub(r"\[\d+\]$", "", pin)
            stack = [net]
            while stack:
                for instance, _ in netlist.sinks.get(stack.pop(), []):
                    if is_buffer(netlist.cell(instance)) and instance not in buffers:
                        buffers[instance] = port
                        output = netlist.single_output(instance)
                        if output:
                            stack.append(output[1])
    return buffers, drivers


# formatting

def mw(value):
    return f"{value:.4f}" if abs(value) >= 0.0001 or value == 0 else f"{value:.2e}"


def rate(value):
    if value == 0:
        return "0"
    return f"{value:.4f}" if value >= 0.001 else f"{value:.1e}"


def share(value, whole):
    return f"{100.0 * value / whole:.1f}%"


def count(value):
    return f"{value:,}"


def literal(text):
    return f"``{text}``"


def table(lines, header, rows, widths=None):
    lines.append(".. list-table::")
    lines.append("   :header-rows: 1")
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, value in enumerate(row):
            lines.append(f"   {'* -' if index == 0 else '  -'} {value}".rstrip())
    lines.append("")


def heading(lines, text, underline):
    lines.append(text)
    lines.append(underline * len(text))
    lines.append("")


# one level

class Level:
    def __init__(self, label, folder):
        self.label = label
        self.folder = folder
        self.report = read_report(folder)
        self.figures = self.report["figures"]
        self.instances = read_instances(folder)
        self.groups = read_groups(folder)
        self.activity = read_activity(folder)
        self.activity_path = os.path.join(folder, "activity", "activity.tcl")
        directions = read_directions(power_libraries(folder))
        self.netlist = Netlist(read_netlist(folder), directions)
        # physical cells (fill, antenna diodes) are left out of the netlist and take no power
        missing = [instance for instance, row in self.instances.items()
                   if instance not in self.netlist.instances and not PHYSICAL.match(row["cell"])]
        if missing:
            fail(f"{self.netlist.path} lacks {len(missing)} instances of the power table, first {missing[0]}")
        self.frequency = self.activity["clk"][0] / 2.0
        self.cycles = self.figures["workload_ns"] * 1e-9 * self.frequency
        self.lane_buffers, self.lane_drivers = lane_nets(self.netlist, self.groups["clock"])
        self.kind = {
            instance: classify(instance, row["cell"], self.groups, self.lane_buffers)
            for instance, row in self.instances.items()
        }
        self.own = sum(row["total"] for row in self.instances.values())

    def per_cycle(self, toggles):
        return toggles / self.frequency


def own_part(top, lane):
    lanes = sum(1 for row in top.instances.values() if row["cell"] == LANE_CELL)
    if lanes == 0:
        fail(f"{top.folder}: the top's power table holds no {LANE_CELL} instance")
    difference = top.figures["power_mw"] - lanes * lane.figures["power_mw"]
    if difference <= 0:
        fail(f"{top.report['path']}: power_mw {top.figures['power_mw']:.4f} is below {lanes} lane figures "
             f"({lanes} x {lane.figures['power_mw']:.4f})")
    if abs(difference - top.own) > 0.001:
        fail(f"{top.report['path']}: power_mw less {lanes} lane figures is {difference:.4f} mW, but the top's own "
             f"instances add up to {top.own:.4f} mW, so the top counted its lanes at another figure")
    return lanes, difference


def section_figures(lines, lane, top, lanes, own):
    heading(lines, "Sign-off figures", "-")
    lines.append(f"The top counts each of its {lanes} lanes at the lane's own {lane.figures['power_mw']:.4f} mW, "
                 f"inside its macro figure. Its own part is the top less {lanes} lane figures.")
    lines.append("")
    rows = []
    for name, label in FIGURES:
        own_value = top.figures[name]
        if name in ("power_mw", "macro_power_mw"):
            own_value -= lanes * lane.figures["power_mw"]
        rows.append([
            label,
            mw(lane.figures[name]), share(lane.figures[name], lane.figures["power_mw"]),
            mw(top.figures[name]),
            mw(own_value), share(own_value, own),
        ])
    table(lines, ["figure", "lane (mW)", "lane share", "top (mW)", "top's own part (mW)", "own part share"], rows)


def section_units(lines, level, whole, title):
    totals = defaultdict(lambda: [0, 0.0])
    for instance, row in level.instances.items():
        if row["cell"] == LANE_CELL or PHYSICAL.match(row["cell"]):
            continue
        unit = unit_of(instance)
        totals[unit][0] += 1
        totals[unit][1] += row["total"]
    rows = [[literal(unit) if unit != "(top level)" else "top-level cells", count(cells), mw(power), share(power, whole)]
            for unit, (cells, power) in sorted(totals.items(), key=lambda item: -item[1][1])]
    lines.append(f"{title}, by unit. Cells that the flow placed at the level's own top, the clock tree among them, "
                 "stand as top-level cells, and fill and antenna cells are left out:")
    lines.append("")
    table(lines, ["unit", "cells", "mW", "share"], rows)


def section_kinds(lines, level, whole, title):
    totals = defaultdict(lambda: [0, 0.0, 0.0])
    for instance, row in level.instances.items():
        kind = level.kind[instance]
        if kind == "lane partitions":
            continue
        totals[kind][0] += 1
        totals[kind][1] += row["total"]
        totals[kind][2] += row["switching"]
    unknown = set(totals) - set(KIND_ORDER)
    if unknown:
        fail(f"kinds without a place in the table: {sorted(unknown)}")
    rows = [[kind, count(totals[kind][0]), mw(totals[kind][1]), mw(totals[kind][2]), share(totals[kind][1], whole)]
            for kind in KIND_ORDER if kind in totals]
    clock = sum(totals[kind][1] for kind in KIND_ORDER[:4] if kind in totals)
    if abs(clock - level.figures["clock_power_mw"]) > 0.001:
        fail(f"{level.report['path']}: the clock network's cells add up to {clock:.4f} mW, not to its "
             f"clock_power_mw of {level.figures['clock_power_mw']:.4f}")
    lines.append(f"{title}, by kind of cell. The four clock kinds add up to {clock:.4f} mW, the sign-off's clock "
                 f"network figure ({level.figures['clock_power_mw']:.4f} mW):")
    lines.append("")
    table(lines, ["kind", "cells", "mW", "of it switching (mW)", "share"], rows)


def section_lane_nets(lines, level):
    if not level.lane_buffers:
        return
    totals = defaultdict(lambda: [0, 0.0])
    for instance, port in level.lane_buffers.items():
        if level.kind.get(instance) != "repeaters on lane nets":
            continue
        totals[port][0] += 1
        totals[port][1] += level.instances[instance]["total"]
    rows = [[literal(port), count(cells), mw(power)] for port, (cells, power) in
            sorted(totals.items(), key=lambda item: -item[1][1])]
    lines.append("The top's repeaters on lane nets are its repair buffers on the nets of a lane pin, found by "
                 "following each pin's net through buffers in the final netlist. By the lane port that they serve:")
    lines.append("")
    table(lines, ["lane port", "repeaters", "mW"], rows)


def section_tops(lines, level, whole, title):
    ranked = sorted(level.instances.items(), key=lambda item: -item[1]["total"])[:20]
    rows = [[literal(instance), literal(row["cell"]), level.kind[instance], mw(row["total"]), mw(row["internal"]),
             mw(row["switching"])] for instance, row in ranked]
    lines.append(f"{title}, the twenty instances that take the most:")
    lines.append("")
    table(lines, ["instance", "cell", "kind", "mW", "internal (mW)", "switching (mW)"], rows)

    nets = []
    for instance, row in level.instances.items():
        output = level.netlist.single_output(instance)
        if output is None:
            continue
        pin, net = output
        toggles = activity_of(level.activity, level.activity_path, instance, pin)[0]
        nets.append((row["switching"], net, instance, pin, toggles))
    nets.sort(key=lambda item: -item[0])
    lines.append(f"{title}, the twenty nets that take the most switching power, which the sign-off books on the "
                 "net's driver. Nets driven by a port or by a macro with several outputs are left out. The toggle "
                 "rate is the driver's, in transitions per clk cycle:")
    lines.append("")
    net_table(lines, level, nets[:20])
    data = [entry for entry in nets if entry[2] not in level.groups["clock"]][:20]
    lines.append(f"{title}, the same outside the clock network:")
    lines.append("")
    net_table(lines, level, data)


def net_table(lines, level, nets):
    rows = [[literal(net), literal(f"{instance}/{pin}"), level.kind[instance], mw(power),
             f"{level.per_cycle(toggles):.3f}"] for power, net, instance, pin, toggles in nets]
    table(lines, ["net", "driver", "kind", "switching (mW)", "toggles per cycle"], rows)


AUTO_NAME = re.compile(r"(^|/)(_\d+_|net\d+)$")


def gated_tree(netlist, gate):
    found = []
    stack = [net for _, net in netlist.outputs.get(gate, [])]
    while stack:
        for instance, _ in netlist.sinks.get(stack.pop(), []):
            if is_buffer(netlist.cell(instance)) and instance not in found:
                found.append(instance)
                output = netlist.single_output(instance)
                if output:
                    stack.append(output[1])
    return found


def register_group(level, instance):
    base = instance.split("$", 1)[0]
    if AUTO_NAME.search(base):
        output = level.netlist.single_output(instance)
        if output and not AUTO_NAME.search(output[1]):
            base = output[1]
    elif "$" not in instance:
        base = re.sub(r"\d+", "N", base)
    return re.sub(r"\[\d+\]", "[]", base)


def section_gating(lines, level, whole, title):
    flops = [instance for instance in level.instances
             if instance in level.groups["sequential"] and level.instances[instance]["cell"].startswith("sg13g2_")]
    if not flops:
        fail(f"{level.folder}: no register in the sequential group")
    behind = {}
    for instance in flops:
        kind, source = clock_source(level.netlist, instance, "CLK")
        if kind not in ("gate", "port"):
            fail(f"{level.netlist.path}: the clock of {instance} comes from {kind} {source}, neither a gate nor a port")
        behind[instance] = (kind, source)

    gated = [instance for instance in flops if behind[instance][0] == "gate"]
    free = [instance for instance in flops if behind[instance][0] == "port"]

    def q_rate(instance):
        return level.per_cycle(activity_of(level.activity, level.activity_path, instance, "Q")[0])

    def summary(label, members):
        power = sum(level.instances[instance]["total"] for instance in members)
        rates = [q_rate(instance) for instance in members]
        mean = sum(rates) / len(rates) if rates else 0.0
        return [label, count(len(members)), mw(power), share(power, whole), rate(mean) if rates else "none"]

    idle = [instance for instance in free if q_rate(instance) < IDLE_TOGGLE_RATE]
    lines.append(f"{title}: {len(gated):,} of {len(flops):,} registers ({100.0 * len(gated) / len(flops):.1f}%) "
                 "are clocked through a clock gate, and the others take the clock port's tree directly. A free-running "
                 f"register whose Q toggles in fewer than {IDLE_TOGGLE_RATE} of the cycles is counted as idle.")
    lines.append("")
    table(lines, ["registers", "count", "mW", "share", "Q toggles per cycle (mean)"], [
        summary("behind a clock gate", gated),
        summary("free-running", free),
        summary("free-running and idle", idle),
    ])

    gates = [instance for instance in level.instances if is_gate(level.instances[instance]["cell"])]
    if gates:
        fed = defaultdict(list)
        for instance in gated:
            fed[behind[instance][1]].append(instance)
        folded = defaultdict(list)
        for gate in gates:
            folded[re.sub(r"\[\d+\]", "[]", gate)].append(gate)
        rows = []
        for name, members in sorted(folded.items(), key=lambda item: -sum(
                level.instances[flop]["total"] for gate in item[1] for flop in fed[gate])):
            duties = [activity_of(level.activity, level.activity_path, gate, "GATE")[1] for gate in members]
            pulses = [level.per_cycle(activity_of(level.activity, level.activity_path, gate, "GCLK")[0]) / 2.0
                      for gate in members]
            registers = [flop for gate in members for flop in fed[gate]]
            power = sum(level.instances[flop]["total"] for flop in registers)
            gate_power = sum(level.instances[gate]["total"] for gate in members)
            tree_power = sum(level.instances[buffer]["total"] for gate in members
                             for buffer in gated_tree(level.netlist, gate))
            duty = rate(min(duties)) if len(members) == 1 else f"{rate(min(duties))} to {rate(max(duties))}"
            pulse = rate(min(pulses)) if len(members) == 1 else f"{rate(min(pulses))} to {rate(max(pulses))}"
            rows.append([literal(name), count(len(members)), count(len(registers)), mw(power), mw(gate_power),
                         mw(tree_power), duty, pulse])
        lines.append(f"{title}, each clock gate (gates of one generate loop folded) with the registers and clock "
                     "buffers behind it, its enable duty (the share of time that ``GATE`` is high) and the pulses of "
                     "its gated clock per clk cycle:")
        lines.append("")
        table(lines, ["gate", "gates", "registers", "registers (mW)", "gates (mW)", "gated tree (mW)", "GATE duty",
                      "GCLK pulses per cycle"], rows)

    groups = defaultdict(list)
    for instance in free:
        groups[register_group(level, instance)].append(instance)
    ranked = sorted(groups.items(), key=lambda item: -sum(level.instances[flop]["total"] for flop in item[1]))
    total = sum(level.instances[flop]["total"] for flop in free)
    rows = []
    listed = 0.0
    for name, members in ranked:
        power = sum(level.instances[flop]["total"] for flop in members)
        if listed >= 0.9 * total and len(rows) >= 10:
            break
        listed += power
        mean = sum(q_rate(flop) for flop in members) / len(members)
        rows.append([literal(name), count(len(members)), mw(power), rate(mean)])
    rest = [flop for name, members in ranked[len(rows):] for flop in members]
    if rest:
        power = sum(level.instances[flop]["total"] for flop in rest)
        mean = sum(q_rate(flop) for flop in rest) / len(rest)
        rows.append([f"{len(ranked) - len(rows)} smaller groups", count(len(rest)), mw(power), rate(mean)])
    lines.append(f"{title}, the free-running register groups (bit indices folded) that make up nine tenths of the "
                 "free-running registers' power, with the Q toggle rate per bit and clk cycle:")
    lines.append("")
    table(lines, ["registers", "flops", "mW", "Q toggles per cycle"], rows)


def read_case(folder):
    params = [int(line, 16) for line in read_text(os.path.join(folder, "params.hex")).split()]
    counters = [int(line, 16) for line in read_text(os.path.join(folder, "expect_counters.hex")).split()]
    beats = [int(line, 16) for line in read_text(os.path.join(folder, "fmt.hex")).split()]
    if len(params) < 7 or len(counters) != 26 or len(beats) != params[3]:
        fail(f"{folder}: the case files do not match its params.hex")
    written = [0] * 4
    for beat in beats:
        if (beat >> 72) & 0xF:
            written[(beat >> 76) & 0x3] += 1
    verified = [counters[6 * lane] for lane in range(4)]
    flagged = [counters[6 * lane + 1] for lane in range(4)]
    dropped = counters[25]
    return {"written": written, "verified": verified, "flagged": flagged, "dropped": dropped}


def lane_index(lane):
    for path in lane.report["inputs"]:
        if re.match(r"designs/[^/]+\.json$", path):
            try:
                design = json.loads(read_text(path))
            except json.JSONDecodeError:
                fail(f"{path} is not JSON")
            match = re.search(r"u_lane(\d)$", design.get("bench", {}).get("instance", ""))
            if match:
                return int(match.group(1)), path
    fail(f"{lane.report['path']}: no design file among its inputs names the lane instance of its bench")


def section_srams(lines, lane, top, case, case_folder):
    index, design = lane_index(lane)
    lines.append(f"The accesses that the function needs follow from the ``workload`` case ({case_folder}). Lane "
                 f"{index}, whose copy the lane's sign-off measures ({design}), is sent {case['written'][index]} "
                 f"blocks and gives {case['verified'][index]} verdicts, {case['flagged'][index]} of them flagged, "
                 f"and the four lanes flag {sum(case['flagged'])} blocks. A block is 16 words, word w in SRAM w mod 2, "
                 f"so each block costs {WORDS_PER_BANK} accesses in each SRAM. In a lane, every copy word must be "
                 "written once, read once for its comparison, and read once more to send a flagged block's copy to "
                 "the top. At the top, every flagged block's word must be written once and read once for the "
                 "rewrite stream. The lane's ID window reads (word 0 of each copy, in SRAM 0) are not counted as "
                 "needed, because the ID is on the down bus when the copy is written. Note that the kit's SRAM "
                 "Liberty charges clock power for a read or a write, not for an enabled cycle.")
    lines.append("")
    rows = []
    for level, label in ((lane, "lane"), (top, "top")):
        srams = sorted(instance for instance, row in level.instances.items() if row["cell"].startswith("RM_IHPSG13_"))
        if not srams:
            fail(f"{level.folder}: no SRAM in the power table")
        for sram in srams:
            if label == "lane":
                match = re.match(r"u_store/g_bank\[(\d)\]\.u_sram/u_macro$", sram)
                writes = WORDS_PER_BANK * case["written"][index]
                reads = WORDS_PER_BANK * (case["verified"][index] + case["flagged"][index])
            else:
                match = re.match(r"u_rewrite_buffer/u_bank(\d)/u_macro$", sram)
                writes = WORDS_PER_BANK * sum(case["flagged"])
                reads = WORDS_PER_BANK * sum(case["flagged"])
            if not match:
                fail(f"{level.folder}: SRAM {sram} has no known role, so its needed accesses are unknown")
            cycles = {pin: activity_of(level.activity, level.activity_path, sram, pin)[1] * level.cycles
                      for pin in ("A_MEN", "A_REN", "A_WEN")}
            rows.append([f"{label} {literal(sram)}", f"{cycles['A_MEN']:,.0f}", f"{cycles['A_REN']:,.0f}",
                         f"{cycles['A_WEN']:,.0f}", count(reads), count(writes),
                         excess(round(cycles["A_REN"] + cycles["A_WEN"]) - reads - writes),
                         mw(level.instances[sram]["total"])])
    lines.append(f"Enabled cycles are each pin's duty times the run's {lane.cycles:,.0f} clk cycles:")
    lines.append("")
    table(lines, ["SRAM", "A_MEN cycles", "A_REN cycles", "A_WEN cycles", "reads needed", "writes needed",
                  "accesses beyond need", "mW"], rows)


def excess(value):
    return f"{value:+,}" if value else "0"


def read_down_bus(path):
    text = read_text(path)
    if not re.search(r"^BENCH PASS$", text, re.M):
        fail(f"{path} has no BENCH PASS")
    counts = {}
    pattern = re.compile(r"^DOWNBUS +(run|window) lane (\d) taken_beats (\d+) taken_toggles (\d+) idle_beats (\d+) "
                         r"idle_toggles (\d+) valid_toggles (\d+)$", re.M)
    for match in pattern.finditer(text):
        counts[(match.group(1), int(match.group(2)))] = [int(value) for value in match.groups()[2:]]
    for span in ("run", "window"):
        for lane in range(4):
            if (span, lane) not in counts:
                fail(f"{path} has no DOWNBUS line for the {span}, lane {lane}")
    return counts


def down_bus_cells(lane, top):
    ports = re.compile(r"(wc_data|wc_kind)\[\d+\]$")
    entry = set()
    registers = set()
    loads = defaultdict(int)
    for net in list(lane.netlist.sinks):
        if not ports.match(net) or lane.netlist.driver.get(net, ("", ""))[0] != "port":
            continue
        stack = [net]
        while stack:
            for instance, pin in lane.netlist.sinks.get(stack.pop(), []):
                if is_buffer(lane.netlist.cell(instance)):
                    if instance not in entry:
                        entry.add(instance)
                        output = lane.netlist.single_output(instance)
                        if output:
                            stack.append(output[1])
                elif lane.netlist.cell(instance).startswith("RM_IHPSG13_"):
                    loads["SRAM data pins"] += 1
                elif instance in lane.groups["sequential"]:
                    registers.add(instance)
                else:
                    loads["logic pins"] += 1
    lane_power = sum(lane.instances[instance]["total"] for instance in entry)
    loads["registers"] = len(registers)
    loads["register power"] = sum(lane.instances[instance]["total"] for instance in registers)
    loads["register toggles"] = sum(lane.per_cycle(activity_of(lane.activity, lane.activity_path, instance, "Q")[0])
                                    for instance in registers) / max(1, len(registers))
    loads["register names"] = sorted({register_group(lane, instance) for instance in registers})
    loads["enabled"] = sum(1 for instance in registers if re.search(r"\$_S?DFFE", instance))
    top_cells = [instance for instance, port in top.lane_buffers.items() if port in ("wc_data", "wc_kind")]
    top_cells += sorted(top.lane_drivers["wc_data"] | top.lane_drivers["wc_kind"])
    top_power = sum(top.instances[instance]["total"] for instance in top_cells)
    return len(entry), lane_power, loads, len(top_cells), top_power


def section_down_bus(lines, counts, lane, top, path):
    bits = 66
    lines.append("The down bus carries ``wc_kind`` and ``wc_data`` (66 bits) to all four lanes at once, with a "
                 "``wc_valid`` for each lane. In the bench's ``workload`` run, a monitor bound into the top counts at "
                 "every clk edge the bits that changed into the beat on the bus, and books them against each lane as "
                 "a beat that the lane takes (its ``wc_valid`` high) or one that it does not. Toggles are per bit and "
                 f"beat (log {literal(path)}):")
    lines.append("")
    rows = []
    for span, label in (("run", "whole run"), ("window", "replay window")):
        for index in range(4):
            taken, taken_toggles, idle, idle_toggles, valid = counts[(span, index)]
            rows.append([label, str(index), count(taken), f"{taken_toggles / (bits * taken):.4f}" if taken else "none",
                         count(idle), f"{idle_toggles / (bits * idle):.4f}" if idle else "none",
                         share(idle_toggles, idle_toggles + taken_toggles), count(valid)])
    table(lines, ["span", "lane", "beats taken", "toggles (taken)", "beats not taken", "toggles (not taken)",
                  "bus toggles in beats not taken", "wc_valid toggles"], rows)
    lane_cells, lane_power, loads, top_cells, top_power = down_bus_cells(lane, top)
    names = ", ".join(literal(name) for name in loads["register names"]) or "none"
    enables = "none of them with an enable" if loads["enabled"] == 0 else f"{loads['enabled']} of them with an enable"
    direct = ""
    if loads["SRAM data pins"] or loads["logic pins"]:
        direct = (f", and {loads['SRAM data pins']} SRAM data pins and {loads['logic pins']} logic pins without a "
                  "register between")
    lines.append(f"In the lane, the buffers behind the ``wc_data`` and ``wc_kind`` ports ({lane_cells} cells) take "
                 f"{lane_power:.4f} mW. The bus reaches {loads['registers']} registers ({names}), {enables}, which "
                 f"take {loads['register power']:.4f} mW and whose Q toggles {rate(loads['register toggles'])} times "
                 f"per bit and cycle{direct}. At the top, the drivers and repeaters of the down-bus nets to the "
                 f"lanes' pins ({top_cells} cells) take {top_power:.4f} mW.")
    lines.append("")


def read_window(folder):
    report = read_report(folder)
    window = None
    for note in report["notes"]:
        match = re.match(r"activity is counted from ([0-9.]+) to ([0-9.]+) ns of the run's ([0-9.]+)$", note)
        if match:
            window = tuple(float(value) for value in match.groups())
    if window is None:
        fail(f"{report['path']}: no note gives the window of the power run")
    return report, window


def section_window(lines, lane, top, lanes, own, lane_window_folder, top_window_folder):
    lane_report, lane_span = read_window(lane_window_folder)
    top_report, top_span = read_window(top_window_folder)
    top_window_own = sum(row["total"] for row in read_instances(top_window_folder).values())
    for report, span, whole in ((lane_report, lane_span, lane), (top_report, top_span, top)):
        if report["top"] != whole.report["top"]:
            fail(f"{report['path']}: the window run is of {report['top']}, not of {whole.report['top']}")
        if abs(span[2] - whole.figures["workload_ns"]) > 1.0:
            fail(f"{report['path']}: its run lasts {span[2]} ns, the sign-off's {whole.figures['workload_ns']} ns")
        if abs(span[1] - span[0] - report["figures"]["workload_ns"]) > 1.0:
            fail(f"{report['path']}: workload_ns is not the length of the window in its note")
    if abs(lane_report["figures"]["workload_ns"] - top_report["figures"]["workload_ns"]) > 0.01 \
            or abs(lane_span[0] - top_span[0]) > 0.1:
        fail("the lane's and the top's window runs count different windows")
    counted = (top_report["figures"]["power_mw"] - top_window_own) / lanes
    if abs(counted - lane.figures["power_mw"]) > 0.001:
        fail(f"{top_report['path']}: the window run counts each lane at {counted:.4f} mW, not at the lane's "
             f"{lane.figures['power_mw']:.4f} mW")
    lines.append(f"Both window runs count the activity from {lane_span[0]:,.1f} to {lane_span[1]:,.1f} ns of the "
                 f"{lane.figures['workload_ns']:,.1f} ns ``workload`` run. The top's window run counts its lanes at "
                 f"{counted:.4f} mW each, the figure of the lane's own run over the whole workload. Its own part in "
                 "the window is therefore its power less that, and the top with its lanes in the window is that own "
                 "part plus four times the lane's window figure.")
    lines.append("")
    run_ns = lane.figures["workload_ns"]
    window_ns = lane_report["figures"]["workload_ns"]
    rest_ns = run_ns - window_ns
    lane_window = lane_report["figures"]["power_mw"]
    entries = [
        ("lane", lane.figures["power_mw"], lane.figures["workload_energy_nj"], lane_window,
         lane_report["figures"]["workload_energy_nj"]),
        ("top with its lanes", top.figures["power_mw"], top.figures["workload_energy_nj"],
         top_window_own + lanes * lane_window, (top_window_own + lanes * lane_window) * window_ns * 1e-3),
        ("top's own part", own, own * run_ns * 1e-3, top_window_own, top_window_own * window_ns * 1e-3),
    ]
    rows = []
    for label, whole_power, whole_energy, window_power, window_energy in entries:
        rest_energy = whole_energy - window_energy
        rows.append([label, mw(whole_power), f"{whole_energy:,.1f}", mw(window_power), f"{window_energy:,.1f}",
                     f"{rest_energy:,.1f}", mw(rest_energy / rest_ns * 1e3), share(rest_energy, whole_energy)])
    table(lines, ["level", "whole run (mW)", "whole run (nJ)", "replay window (mW)", "replay window (nJ)",
                  "set-up and drain (nJ)", "set-up and drain (mW)", "set-up and drain share of energy"], rows)
    lines.append(f"The window is {window_ns:,.1f} ns ({100.0 * window_ns / run_ns:.1f}% of the run), and set-up and "
                 f"drain are the other {rest_ns:,.1f} ns.")
    lines.append("")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True)
    parser.add_argument("--lane", required=True, help="the lane's sign-off output folder")
    parser.add_argument("--top", required=True, help="the top's sign-off output folder")
    parser.add_argument("--case", default="tests/cases/workload")
    parser.add_argument("--down-bus", required=True, help="log of the workload run with the down-bus monitor")
    parser.add_argument("--lane-window", required=True, help="the lane's power run over the replay window")
    parser.add_argument("--top-window", required=True, help="the top's power run over the replay window")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        lane = Level("lane", arguments.lane)
        top = Level("top", arguments.top)
        lanes, own = own_part(top, lane)
        case = read_case(arguments.case)
        counts = read_down_bus(arguments.down_bus)

        lines = []
        heading(lines, f"Power breakdown of release {arguments.release}", "=")
        lines.append(f"Read from the lane's sign-off in {literal(arguments.lane)} and the top's in "
                     f"{literal(arguments.top)}, on the ``workload`` run at corner ``typ_1p20V_25C``.")
        lines.append("")
        section_figures(lines, lane, top, lanes, own)

        heading(lines, "Units and kinds of cell", "-")
        section_units(lines, lane, lane.figures["power_mw"], "Lane")
        section_kinds(lines, lane, lane.figures["power_mw"], "Lane")
        section_units(lines, top, own, "Top's own part")
        section_kinds(lines, top, own, "Top's own part")
        section_lane_nets(lines, top)

        heading(lines, "Largest instances and nets", "-")
        section_tops(lines, lane, lane.figures["power_mw"], "Lane")
        section_tops(lines, top, own, "Top's own part")

        heading(lines, "Clock gating", "-")
        section_gating(lines, lane, lane.figures["power_mw"], "Lane")
        section_gating(lines, top, own, "Top's own part")

        heading(lines, "SRAM accesses", "-")
        section_srams(lines, lane, top, case, arguments.case)

        heading(lines, "Down bus", "-")
        section_down_bus(lines, counts, lane, top, arguments.down_bus)

        heading(lines, "Replay window", "-")
        section_window(lines, lane, top, lanes, own, arguments.lane_window, arguments.top_window)
    except BreakdownError as error:
        print(f"breakdown: {error}", file=sys.stderr)
        sys.exit(1)

    with open(arguments.out, "w") as output:
        output.write("\n".join(lines).rstrip() + "\n")


if __name__ == "__main__":
    main()
