#!/usr/bin/env python3
"""Write a short excerpt of the hand-off timing reports."""

import argparse
import os
import re
import sys

TITLE = re.compile(r"^timing report: (.+), mode (\w+), (\w+)$")
SUMMARY = re.compile(r"^summary (setup|hold) +WNS ([+-]\d+\.\d+) ns, TNS ([+-]\d+\.\d+) ns, (\d+) violating endpoints$")
GROUP = re.compile(r"^(group|clocks) (setup|hold) +(.+?) +(no paths|[+-]\d+\.\d+ ns, \S+ to \S+)$")
RULES = re.compile(r"^rules max_slew (\d+) violations, max_capacitance (\d+) violations, max_fanout (\d+) violations, "
                   r"(\d+) without antenna diodes$")


class ExcerptError(Exception):
    pass


def read_report(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not TITLE.match(lines[0]):
        raise ExcerptError(f"{path} does not begin with a timing report title")
    view, mode, corner = TITLE.match(lines[0]).groups()
    summary = {}
    paths = []
    rules = None
    for line in lines:
        if line.startswith("summary "):
            match = SUMMARY.match(line)
            if not match:
                raise ExcerptError(f"{path}: unparsed summary line: {line}")
            summary[match.group(1)] = match.groups()[1:]
        elif line.startswith(("group ", "clocks ")):
            if not GROUP.match(line):
                raise ExcerptError(f"{path}: unparsed path line: {line}")
            paths.append(line)
        elif line.startswith("rules "):
            match = RULES.match(line)
            if not match:
                raise ExcerptError(f"{path}: unparsed rules line: {line}")
            rules = match.groups()
    if not summary or rules is None or not paths:
        raise ExcerptError(f"{path} has no summary, path or rules lines")
    return view, mode, corner, summary, paths, rules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        reports = [(os.path.basename(path), *read_report(path)) for path in arguments.reports]
    except (OSError, ExcerptError) as error:
        print(f"excerpt: {error}")
        return 1

    lines = ["written by flow/scripts/timing_excerpt.py from the hand-off timing reports", "",
             f"{'report':34} {'setup WNS':>9} {'TNS':>8} {'viol':>4}  {'hold WNS':>9} {'TNS':>8} {'viol':>4}  "
             "slew, cap, fanout (without diodes) violations"]
    for name, view, mode, corner, summary, paths, rules in reports:
        setup = summary.get("setup", ("", "", ""))
        hold = summary.get("hold", ("", "", ""))
        lines.append(f"{name:34} {setup[0]:>9} {setup[1]:>8} {setup[2]:>4}  {hold[0]:>9} {hold[1]:>8} {hold[2]:>4}  "
                     + f"{rules[0]}, {rules[1]}, {rules[2]} ({rules[3]})")
    for name, view, mode, corner, summary, paths, rules in reports:
        lines += ["", f"{name}: {view}, mode {mode}, {corner}"]
        lines += [f"  {line}" for line in paths if not line.endswith("no paths")]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"excerpt: {len(reports)} reports in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
