#!/usr/bin/env python3
"""Write the manifest of a hand-off folder: every file with its size and SHA-256."""

import argparse
import hashlib
import os
import subprocess
import sys


def git(repository, *arguments):
    result = subprocess.run(["git", "-C", repository, *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--repository", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--release", required=True, help="the release whose top the folder holds")
    parser.add_argument("--out", action="append", required=True, help="manifest to write; may be given twice")
    arguments = parser.parse_args()

    try:
        commit = git(arguments.repository, "rev-parse", "HEAD").strip()
        changes = git(arguments.repository, "status", "--porcelain").splitlines()
    except (OSError, RuntimeError) as error:
        print(f"manifest: {error}")
        return 1

    skipped = {os.path.abspath(path) for path in arguments.out}
    files = []
    for root, folders, names in os.walk(arguments.folder):
        folders.sort()
        for name in sorted(names):
            path = os.path.join(root, name)
            if os.path.abspath(path) not in skipped:
                files.append(path)
    if not files:
        print(f"manifest: {arguments.folder} holds no files")
        return 1

    state = "clean"
    if changes:
        paths = ", ".join(line[3:] for line in changes[:5])
        state = f"with {len(changes)} uncommitted changes ({paths}{', ...' if len(changes) > 5 else ''})"
    lines = ["# written by flow/scripts/manifest.py",
             f"commit {commit}, tree {state}",
             f"run {arguments.run}",
             f"release {arguments.release}",
             f"{len(files)} files",
             ""]
    total = 0
    for path in files:
        size = os.path.getsize(path)
        total += size
        lines.append(f"{digest(path)} {size:>12} {os.path.relpath(path, arguments.folder)}")
    lines[4] = f"{len(files)} files, {total} bytes"
    for out in arguments.out:
        with open(out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"manifest: {out} lists {len(files)} files of {arguments.folder}, commit {commit[:7]}, tree "
              + ("clean" if not changes else f"with {len(changes)} uncommitted changes"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
