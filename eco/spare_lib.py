#!/usr/bin/env python3
"""Write a Liberty file that holds only the named cells of a library."""
import argparse
import re


def cell_groups(text):
    """Yield (name, start, end) of each top-level cell group."""
    for match in re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text, re.M):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == '{':
                depth += 1
            elif text[index] == '}':
                depth -= 1
                if depth == 0:
                    yield match.group(1), match.start(), index + 1
                    break


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('liberty')
    parser.add_argument('out')
    parser.add_argument('cells', nargs='+')
    args = parser.parse_args()
    text = open(args.liberty).read()
    groups = list(cell_groups(text))
    if not groups:
        raise SystemExit(f'spare_lib: no cell group in {args.liberty}')
    kept = [text[start:end] for name, start, end in groups if name in args.cells]
    found = {name for name, _, _ in groups}
    missing = sorted(set(args.cells) - found)
    if missing:
        raise SystemExit(f'spare_lib: {", ".join(missing)} not in {args.liberty}')
    header = text[:groups[0][1]]
    with open(args.out, 'w') as out:
        out.write(header + '\n'.join(kept) + '\n}\n')


if __name__ == '__main__':
    main()
