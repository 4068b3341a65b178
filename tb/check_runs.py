#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

# the grade's configurations run every run at its clock
GRADE_PERIOD = "+period_ns=8.0"

parser = argparse.ArgumentParser()
parser.add_argument("--runs", default="tb/runs.txt")
parser.add_argument("--designs", default="designs")
args = parser.parse_args()

runs = [line.strip() for line in Path(args.runs).read_text().splitlines() if line.strip()]
designs = sorted(Path(args.designs).glob("*.json"))
if not runs or not designs:
    sys.exit(f"no runs in {args.runs} or no configurations in {args.designs}")

failed = 0
for design in designs:
    plusargs = json.loads(design.read_text())["bench"]["plusargs"]
    expected = [f"{run} {GRADE_PERIOD}" if design.stem.endswith("_125") else run for run in runs]
    if plusargs != expected:
        failed += 1
        missing = [run for run in expected if run not in plusargs]
        extra = [run for run in plusargs if run not in expected]
        print(f"{design}: runs differ from {args.runs}; missing {missing}, extra {extra}"
              + ("" if missing or extra else ", order differs"))
    else:
        print(f"{design}: {len(plusargs)} runs as {args.runs}")

sys.exit(1 if failed else 0)
