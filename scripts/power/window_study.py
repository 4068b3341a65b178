#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    print(f"window_study: {message}", file=sys.stderr)
    sys.exit(1)


def window(log_path):
    try:
        text = open(log_path).read()
    except OSError as error:
        fail(f"cannot read the monitor log {log_path}: {error}")
    if not re.search(r"^BENCH PASS$", text, re.M):
        fail(f"{log_path} has no BENCH PASS, so its window is not used")
    times = {}
    for key in ("window_from_ns", "window_to_ns", "run_length", "window_edges"):
        match = re.search(rf"^DOWNBUS {key} (-?[0-9.]+)$", text, re.M)
        if not match:
            fail(f"{log_path} has no line 'DOWNBUS {key}'")
        times[key] = float(match.group(1))
    if times["window_from_ns"] <= 0 or times["window_to_ns"] <= times["window_from_ns"]:
        fail(f"{log_path} gives no closed window ({times['window_from_ns']} to {times['window_to_ns']} ns)")
    if times["window_edges"] != times["run_length"]:
        fail(f"{log_path} counts {times['window_edges']:.0f} edges in the window, the case runs {times['run_length']:.0f}")
    return times["window_from_ns"], times["window_to_ns"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--monitor", required=True, help="log of the workload run with the down-bus monitor")
    parser.add_argument("--include", required=True, help="the level's sign-off configuration")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    start, end = window(arguments.monitor)
    with open(arguments.out, "w") as study:
        study.write(f'include = ["{arguments.include}"]\n\n')
        study.write("[power]\n")
        study.write(f"from_ns = {start:.3f}\n")
        study.write(f"to_ns = {end:.3f}\n")


if __name__ == "__main__":
    main()
