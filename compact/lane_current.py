"""The lane in release 1.2's copy must be current before a top is built on it.

A stamp follows its file's content and a new one is dated back, so make's
own question mode can't tell a current lane. Every stamp that a lane target
depends on must hold its file's hash, and make, with the stamps taken as
old, must find every lane target up to date.
"""
import argparse
import hashlib
import os
import re
import subprocess
import sys

LANE_FILES = [
    "6_final.odb", "6_final.def", "6_final.v", "6_final.spef", "6_final_slow.spef", "6_final_fast.spef",
    "6_final.gds", "read_lane.lef", "read_lane_slow.lib", "read_lane_typ.lib", "read_lane_fast.lib",
    "read_lane_routed.lef", "read_lane_routed_slow.lib", "read_lane_routed_typ.lib", "read_lane_routed_fast.lib",
]


def rules(copy, targets):
    database = subprocess.run(["make", "-C", copy, "--print-data-base", "--question", *targets],
                              capture_output=True, text=True).stdout
    found = {}
    for line in database.splitlines():
        match = re.match(r"^(/[^\s:]+):(?!=)\s*(.*)$", line)
        if match:
            prerequisites = match.group(2).split("|")[0].split()
            found.setdefault(match.group(1), set()).update(prerequisites)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("copy")
    parser.add_argument("--stamps", help="stamp folder to read in place of the copy's")
    parser.add_argument("--newer", action="append", default=[], help="file that make takes as new (make -W)")
    args = parser.parse_args()

    copy = os.path.realpath(args.copy)
    own_stamps = os.path.join(copy, "build", "stamps")
    stamps = os.path.realpath(args.stamps) if args.stamps else own_stamps
    lane = os.path.join(copy, "build", "flow", "read_lane")
    failures = []

    targets = [os.path.join(lane, name) for name in LANE_FILES]
    for target in targets:
        if not os.path.exists(target):
            failures.append(f"{target} is missing")

    # every stamp below the lane targets
    graph = rules(copy, targets)
    if not all(target in graph for target in targets):
        failures.append("make's database has no rule for " + " ".join(t for t in targets if t not in graph))
    seen = set()
    waiting = list(targets)
    while waiting:
        name = waiting.pop()
        if name in seen:
            continue
        seen.add(name)
        waiting.extend(graph.get(name, ()))
    lane_stamps = sorted(name for name in seen if name.startswith(own_stamps + "/") and name.endswith(".sha"))
    if not lane_stamps:
        failures.append("no stamp below the lane targets")

    for stamp in lane_stamps:
        relative = stamp[len(own_stamps) + 1:-len(".sha")]
        source = os.path.join(copy, relative)
        held = os.path.join(stamps, relative + ".sha")
        if not os.path.exists(held):
            failures.append(f"{relative} has no stamp")
            continue
        with open(source, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        with open(held) as handle:
            if handle.read().split()[:1] != [digest]:
                failures.append(f"{relative} differs from its stamp")

    # make, with the stamps taken as old
    command = ["make", "-C", copy, "--question"]
    for stamp in lane_stamps:
        command += ["-o", stamp]
    for name in args.newer:
        command += ["-W", os.path.realpath(name)]
    if subprocess.run(command + targets, capture_output=True).returncode != 0:
        failures.append(f"make would remake the lane in {copy}")

    for failure in failures:
        print(f"lane-current: FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"lane-current: {len(lane_stamps)} stamps below the lane hold their files' hashes, "
          f"and the {len(targets)} lane targets in {copy} are up to date")


if __name__ == "__main__":
    main()
