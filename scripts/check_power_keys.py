#!/usr/bin/env python3
import argparse
import posixpath
import sys
import tomllib
from pathlib import Path

# The locked limits files set the power basis of the lp releases. No other
# file may move the run, the window, the supplies or the macros' figures.
LOCKED = {
    "read_lane_lp.limits.toml": {"power": {"mode": "func", "corner": "typ_1p20V_25C"}},
    "reschen_raw_lp.limits.toml": {"power": {"mode": "func", "corner": "typ_1p20V_25C"}},
    "reschen_raw_compact.limits.toml": {"power": {"mode": "func", "corner": "typ_1p20V_25C"}},
}
TABLES = ("power", "sim")

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", default="signoff", help="folder that stands as signoff/ in include paths")
arguments = parser.parse_args()

folder = Path(arguments.signoff)
problems = []


def problem(path, text):
    problems.append(f"{path}: {text}")


def read(path):
    try:
        with open(path, "rb") as stream:
            return tomllib.load(stream)
    except OSError as error:
        problem(path, f"can't be read ({error.strerror})")
    except tomllib.TOMLDecodeError as error:
        problem(path, f"is not TOML ({error})")
    return None


def included(path, table):
    names = table.get("include", [])
    if isinstance(names, str):
        names = [names]
    if not isinstance(names, list) or not all(isinstance(name, str) for name in names):
        problem(path, f"include is neither a path nor a list of paths: {names!r}")
        return []
    files = []
    for name in names:
        normal = posixpath.normpath(name)
        if posixpath.isabs(normal) or not normal.startswith("signoff/"):
            problem(path, f"includes {name}, which is outside signoff/")
            continue
        target = folder / normal[len("signoff/"):]
        if not target.is_file():
            problem(path, f"includes {name}, which does not exist")
            continue
        files.append(target)
    return files


def judge(path, table):
    allowed = LOCKED.get(path.name, {}) if path.parent == folder else {}
    for name in TABLES:
        if name not in table:
            continue
        keys = table[name]
        if not isinstance(keys, dict):
            problem(path, f"[{name}] is not a table")
            continue
        for key, value in keys.items():
            if key not in allowed.get(name, {}):
                problem(path, f"[{name}] {key} is not allowed in a sign-off configuration")
            elif value != allowed[name][key]:
                problem(path, f"[{name}] {key} is {value!r}, the locked value is {allowed[name][key]!r}")
    for name, keys in allowed.items():
        for key in keys:
            if key not in table.get(name, {}):
                problem(path, f"[{name}] {key} of the locked limits is missing")


if not folder.is_dir():
    print(f"check-power-keys: {folder} is not a folder")
    sys.exit(1)

# every TOML file under the folder, and whatever they include
pending = sorted(folder.rglob("*.toml"))
seen = set()
while pending:
    path = pending.pop(0)
    key = path.resolve()
    if key in seen:
        continue
    seen.add(key)
    table = read(path)
    if table is None:
        continue
    judge(path, table)
    pending.extend(included(path, table))

for name in LOCKED:
    if not (folder / name).is_file():
        problem(folder / name, "the locked limits file is missing")

for line in problems:
    print(line)
if not seen:
    print(f"check-power-keys: no sign-off configuration under {folder}")
    sys.exit(1)
if problems:
    print(f"check-power-keys: {len(seen)} files read, {len(problems)} failing")
    sys.exit(1)
print(f"check-power-keys: {len(seen)} files read, [power] only as locked in {', '.join(sorted(LOCKED))}, no [sim]")
