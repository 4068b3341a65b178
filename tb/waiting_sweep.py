"""Sweep of the part ``waiting``: the verify latency of a flagged block behind copies that wait.

For each number of copies that time out ahead of the block, each phase of their writes against the lanes'
tick and each start of the block's track, counted in cycles into the tick of the last time-out, the bench
runs ``+test=waiting`` with one trial, and the sweep prints the largest and smallest latency of the errored
block. It is a measurement outside the sign-off runs, and the bench's own checks of the trial still apply:

- a trial in which fewer than four copies still waited at the block's byte 2 keeps its latency, since the
  latency is still the block's;
- a trial that starts so early that more than two copies that have not timed out stand ahead of the block's
  own at its byte 2 leaves the block unassigned (the bench then reads ``UNMATCHED`` 1 and a missed header),
  which is counted apart and gives no latency here;
- any other error, a missing latency or a missing verdict fails the sweep.

    python3 tb/waiting_sweep.py build/bench/obj/Vreschen_raw_tb --period 8.695
"""
import argparse
import concurrent.futures
import itertools
import re
import sys

import subprocess

COPIES = [4, 5, 6, 7, 8, 9, 10, 12, 16, 24, 32, 48, 63]
LATENCY = re.compile(r"^(\d+) copies, track (-?\d+) cycles into the last time-out tick: block \w+ header (-?\d+) "
                     r"cycles after its last sample pair$")
FEW = re.compile(r"^ERROR .*: bench: \d+ copies, track -?\d+ cycles into the last time-out tick: only \d+ copies "
                 r"still waited at the block's byte 2$")
UNASSIGNED = re.compile(r"^ERROR .*, UNMATCHED 0: register \w+ reads 00000001, expected 00000000$")


def run(bench, period, copies, phase, start):
    command = [bench, "+test=waiting", f"+period_ns={period}", f"+copies={copies}", f"+phase={phase}",
               f"+first={start}", "+trials=1", "+step=1"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=3600)
    lines = result.stdout.splitlines()
    if any(UNASSIGNED.match(line) for line in lines):
        return copies, phase, start, "unassigned", None, []
    latency = None
    problems = []
    for line in lines:
        match = LATENCY.match(line)
        if match and int(match.group(1)) == copies:
            latency = int(match.group(3))
        elif line.startswith("ERROR") and not FEW.match(line):
            problems.append(line)
    if latency is None:
        problems.append("no latency of the block")
    if not any(line.startswith("BENCH ") for line in lines):
        problems.append("no BENCH verdict")
    return copies, phase, start, "problem" if problems else "measured", latency, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("bench")
    parser.add_argument("--period", default="8.695")
    parser.add_argument("--copies", type=int, nargs="*", default=COPIES)
    parser.add_argument("--phases", type=int, default=4, help="phases, spread evenly over the 64-cycle tick")
    parser.add_argument("--first", type=int, default=-250, help="first track start, cycles into the last time-out's tick")
    parser.add_argument("--last", type=int, default=100)
    parser.add_argument("--step", type=int, default=25)
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    phases = [64 * index // args.phases for index in range(args.phases)]
    starts = list(range(args.first, args.last + 1, args.step))
    found = {}
    unassigned = {}
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        jobs = [pool.submit(run, args.bench, args.period, copies, phase, start)
                for copies, phase, start in itertools.product(args.copies, phases, starts)]
        for job in jobs:
            copies, phase, start, outcome, latency, problems = job.result()
            if outcome == "unassigned":
                unassigned[copies] = unassigned.get(copies, 0) + 1
            elif outcome == "problem":
                failed += 1
                print(f"{copies} copies, phase {phase}, start {start}: {problems[0]}")
            else:
                found.setdefault(copies, []).append((latency, start))
    print(f"period {args.period} ns, phases {phases}, track starts {args.first} to {args.last} by {args.step} cycles")
    print(f"{'copies':>6} {'runs':>5} {'worst':>6} {'at':>5} {'best':>6} {'unassigned':>10}")
    for copies in args.copies:
        values = found.get(copies, [])
        if values:
            worst = max(values)
            print(f"{copies:>6} {len(values):>5} {worst[0]:>6} {worst[1]:>5} {min(values)[0]:>6} "
                  f"{unassigned.get(copies, 0):>10}")
        else:
            print(f"{copies:>6} {0:>5} {'-':>6} {'-':>5} {'-':>6} {unassigned.get(copies, 0):>10}")
            failed += 1
    if failed:
        print(f"waiting-sweep: FAIL, {failed} runs with problems or numbers of copies without a measurement")
        sys.exit(1)
    print("waiting-sweep: every run measured or left the block unassigned")


if __name__ == "__main__":
    main()
