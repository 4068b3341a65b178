#!/usr/bin/env python3
import argparse
import json
import sys

from breakdown import BreakdownError, LANE_CELL, fail, read_instances, read_report, read_window


def window_figures(label, lane_folder, top_folder, lane_window_folder, top_window_folder):
    lane = read_report(lane_folder)
    top = read_report(top_folder)
    lane_window, lane_span = read_window(lane_window_folder)
    top_window, top_span = read_window(top_window_folder)
    if lane_window["top"] != lane["top"] or top_window["top"] != top["top"]:
        fail(f"{label}: the window runs are of {lane_window['top']} and {top_window['top']}, the sign-off's of "
             f"{lane['top']} and {top['top']}")
    if abs(lane_span[0] - top_span[0]) > 0.1 or abs(lane_span[1] - top_span[1]) > 0.1:
        fail(f"{label}: the lane's and the top's window runs count different windows")

    instances = read_instances(top_window_folder)
    lanes = sum(1 for row in instances.values() if row["cell"] == LANE_CELL)
    if lanes == 0:
        fail(f"{top_window_folder}: the top's power table holds no {LANE_CELL} instance")
    own = sum(row["total"] for row in instances.values())
    counted = (top_window["figures"]["power_mw"] - own) / lanes
    if abs(counted - lane["figures"]["power_mw"]) > 0.001:
        fail(f"{top_window['path']}: counts each lane at {counted:.6f} mW, not at the {lane['figures']['power_mw']:.6f} "
             f"mW of {lane['path']}")
    return {
        "window": lane_span[:2],
        "lane": lane_window["figures"]["power_mw"],
        "top": own + lanes * lane_window["figures"]["power_mw"],
        "own": own,
    }


def main():
    parser = argparse.ArgumentParser()
    for side in ("before", "after"):
        for part in ("lane", "top", "lane-window", "top-window"):
            parser.add_argument(f"--{side}-{part}")
    parser.add_argument("--before-record", help="the before figures as written by --write-before")
    parser.add_argument("--write-before", help="write the before figures to this file")
    parser.add_argument("--limit", type=float, default=0.85, help="largest allowed ratio of after to before")
    arguments = parser.parse_args()

    measured = [arguments.before_lane, arguments.before_top, arguments.before_lane_window, arguments.before_top_window]
    if bool(arguments.before_record) == any(measured) or (any(measured) and not all(measured)):
        parser.error("give either all four --before-* folders or --before-record")

    try:
        if arguments.before_record:
            try:
                with open(arguments.before_record) as stream:
                    before = json.load(stream)
            except (OSError, ValueError) as error:
                fail(f"{arguments.before_record}: {error}")
            for key in ("window", "lane", "top", "own"):
                if key not in before:
                    fail(f"{arguments.before_record}: no figure {key}")
        else:
            before = window_figures("before", *measured)
        if arguments.write_before:
            with open(arguments.write_before, "w") as stream:
                json.dump(before, stream, indent=1)
                stream.write("\n")
            print(f"window_check: before figures written to {arguments.write_before}")
            return
        after_folders = [arguments.after_lane, arguments.after_top, arguments.after_lane_window,
                         arguments.after_top_window]
        if not all(after_folders):
            fail("give all four --after-* folders")
        after = window_figures("after", arguments.after_lane, arguments.after_top, arguments.after_lane_window,
                               arguments.after_top_window)
        if any(abs(before["window"][index] - after["window"][index]) > 0.1 for index in (0, 1)):
            fail(f"the two releases' window runs count different windows: {before['window']} and {after['window']}")
    except BreakdownError as error:
        print(f"window_check: {error}", file=sys.stderr)
        sys.exit(1)

    print(f"replay window {before['window'][0]} to {before['window'][1]} ns, limit {arguments.limit} of before")
    missed = 0
    for key, label in (("lane", "lane"), ("top", "top with its lanes"), ("own", "top's own part")):
        ratio = after[key] / before[key]
        verdict = "pass" if ratio <= arguments.limit else "FAIL"
        missed += verdict == "FAIL"
        print(f"{verdict}  {label}: {after[key]!r} mW against {before[key]!r} mW, ratio {ratio:.6f}")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
