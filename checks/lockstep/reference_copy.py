#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

DECLARATION = re.compile(r"^\s*(?:module|package|interface)\s+(?:automatic\s+|static\s+)?(\w+)", re.MULTILINE)


def fail(message):
    print(f"LOCKSTEP FAIL reference copy: {message}")
    sys.exit(1)


def declared(folder):
    names = {}
    for path in sorted(folder.glob("*.sv")):
        for name in DECLARATION.findall(path.read_text()):
            if name in names:
                fail(f"{name} is declared in {names[name].name} and {path.name}")
            names[name] = path
    return names


def main():
    parser = argparse.ArgumentParser(description="copy of an RTL folder with every module and package renamed")
    parser.add_argument("source", type=pathlib.Path, help="RTL folder of the reference release")
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--prefix", default="reference_")
    parser.add_argument("--design", type=pathlib.Path, help="RTL folder compiled beside the copy")
    parser.add_argument("--top", default="reschen_raw")
    args = parser.parse_args()

    names = declared(args.source)
    if args.top not in names:
        fail(f"no module {args.top} in {args.source}")

    # a renamed module must not meet one of the design's
    if args.design:
        clashes = sorted(set(args.prefix + name for name in names) & set(declared(args.design)))
        if clashes:
            fail(f"{', '.join(clashes)} already declared in {args.design}")

    # longest first, so that no name is cut by a shorter one
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    args.out.mkdir(parents=True, exist_ok=True)
    packages = []
    modules = []
    for path in sorted(args.source.glob("*.sv")):
        text = pattern.sub(lambda match: args.prefix + match.group(1), path.read_text())
        target = args.out / (args.prefix + path.name)
        target.write_text(text)
        if re.search(r"^\s*package\b", text, re.MULTILINE):
            packages.append(target)
        else:
            modules.append(target)

    # packages first, as the compiler reads them in order
    (args.out / "files").write_text("".join(f"{path}\n" for path in packages + modules))
    print(f"{len(names)} modules and packages of {args.source} renamed with {args.prefix} in {args.out}")


if __name__ == "__main__":
    main()
