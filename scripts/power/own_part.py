#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys

TARGET_MW = 20.69
LANES = 4

parser = argparse.ArgumentParser()
parser.add_argument("--top", default="build/signoff/reschen_raw_lp/report.json")
parser.add_argument("--lane", default="build/signoff/read_lane_lp/report.json")
arguments = parser.parse_args()

problems = []


def problem(text):
    problems.append(text)


def load(path):
    try:
        with open(path) as stream:
            return json.load(stream)
    except (OSError, json.JSONDecodeError) as error:
        problem(f"{path} can't be read: {error}")
        return None


def section(report, path, *keys):
    value = report
    for key in keys:
        if not isinstance(value, dict) or key not in value:
            problem(f"{path} has no {'/'.join(keys)}")
            return None
        value = value[key]
    return value


def power(report, path):
    value = section(report, path, "figures", "power_mw")
    if value is None:
        return None
    if not isinstance(value, (int, float)) or not math.isfinite(value) or value <= 0:
        problem(f"{path}: power_mw is {value!r}, not a power")
        return None
    if section(report, path, "checks", "power", "status") != "pass":
        problem(f"{path}: the power check did not pass, so its figure is not taken")
        return None
    return float(value)


top = load(arguments.top)
lane = load(arguments.lane)
if top is None or lane is None:
    for line in problems:
        print(line)
    sys.exit(1)

top_mw = power(top, arguments.top)
lane_mw = power(lane, arguments.lane)

# The top's levels item names the lane report that it read, which must be the
# one read here. Both runs must have hashed the same lane GDS.
levels = section(top, arguments.top, "checks", "levels") or {}
if levels.get("status") != "pass":
    problem(f"{arguments.top}: levels is {levels.get('status')!r}, not pass")
named = []
for item in levels.get("items", []):
    match = re.fullmatch(r"(\S+) says PASS", item.get("text", ""))
    if item.get("status") == "pass" and match:
        named.append(match.group(1))
if not any(os.path.exists(path) and os.path.samefile(path, arguments.lane) for path in named):
    problem(f"{arguments.top}: no passed levels item names {arguments.lane} (it names {', '.join(named) or 'none'})")

lane_inputs = section(lane, arguments.lane, "inputs") or {}
top_inputs = section(top, arguments.top, "inputs") or {}
lane_gds = [path for path in lane_inputs if path.endswith(".gds")]
if len(lane_gds) != 1:
    problem(f"{arguments.lane}: {len(lane_gds)} GDS files among its inputs, expected one")
for path in lane_gds:
    if path not in top_inputs:
        problem(f"{arguments.top}: the lane GDS {path} is not among its inputs")
    elif top_inputs[path] != lane_inputs[path]:
        problem(f"{arguments.top}: the lane GDS {path} hashed {top_inputs[path][:12]}, the lane run hashed {lane_inputs[path][:12]}")
    else:
        print(f"lane GDS  {path} {lane_inputs[path][:12]} in both runs")
for path in sorted(set(lane_inputs) & set(top_inputs)):
    if not path.endswith(".gds") and lane_inputs[path] != top_inputs[path]:
        problem(f"{path} differs between the two runs")

# the top's power check says which lane figure it counted, to 0.01 mW
counted = None
for note in section(top, arguments.top, "checks", "power", "notes") or []:
    match = re.fullmatch(r"each (\S+) counts with the ([0-9.]+) mW of its own run", note)
    if match:
        counted = float(match.group(2))
if counted is None:
    problem(f"{arguments.top}: the power check does not say which lane figure it counted")
elif lane_mw is not None and abs(counted - lane_mw) > 0.005 + 1e-9:
    problem(f"{arguments.top}: each lane counted with {counted} mW, the lane run gives {lane_mw!r} mW")

if top_mw is not None and lane_mw is not None:
    own_mw = top_mw - LANES * lane_mw
    print(f"top       {top_mw!r} mW ({arguments.top}, {top.get('name')}, {top.get('verdict')})")
    print(f"lane      {lane_mw!r} mW ({arguments.lane}, {lane.get('name')}, {lane.get('verdict')})")
    print(f"{LANES} lanes   {LANES * lane_mw!r} mW")
    print(f"own part  {own_mw!r} mW, target {TARGET_MW} mW")
    if top_mw < LANES * lane_mw:
        problem(f"the top's {top_mw!r} mW is below {LANES} lane figures, {LANES * lane_mw!r} mW")
    elif own_mw > TARGET_MW:
        problem(f"the own part's {own_mw!r} mW is over the target of {TARGET_MW} mW")

for line in problems:
    print(line)
if problems:
    print(f"own power: {len(problems)} failing")
    sys.exit(1)
print("own power: within the target")
