#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

# the grade's configurations run every run at its clock
GRADE_PERIOD = "+period_ns=8.0"

# Each configuration runs the run list beside its bench, in the checkout's
# tb/ or in a release copy's, which must have been made.
parser = argparse.ArgumentParser()
parser.add_argument("--designs", default="designs")
args = parser.parse_args()

designs = sorted(Path(args.designs).glob("*.json"))
if not designs:
    sys.exit(f"no configurations in {args.designs}")

failed = 0
for design in designs:
    bench = json.loads(design.read_text())["bench"]
    benches = [Path(file) for file in bench["files"] if file.endswith("reschen_raw_tb.sv")]
    if len(benches) != 1:
        failed += 1
        print(f"{design}: no single reschen_raw_tb.sv among its bench files")
        continue
    listing = benches[0].parent / "runs.txt"
    if not listing.is_file():
        failed += 1
        print(f"{design}: {listing} is missing")
        continue
    runs = [line.strip() for line in listing.read_text().splitlines() if line.strip()]
    plusargs = bench["plusargs"]
    expected = [f"{run} {GRADE_PERIOD}" if design.stem.endswith("_125") else run for run in runs]
    if not runs or plusargs != expected:
        failed += 1
        missing = [run for run in expected if run not in plusargs]
        extra = [run for run in plusargs if run not in expected]
        print(f"{design}: runs differ from {listing}; missing {missing}, extra {extra}"
              + ("" if missing or extra else ", order differs"))
    else:
        print(f"{design}: {len(plusargs)} runs as {listing}")

sys.exit(1 if failed else 0)
