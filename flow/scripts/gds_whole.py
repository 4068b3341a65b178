#!/usr/bin/env python3
"""Check that a GDS holds its design as one whole layout."""

import argparse
import re
import sys

import klayout.db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--empty", default="^$", help="cells that may be empty, as a regular expression")
    parser.add_argument("--drawn", nargs="*", default=[], help="cells that must be present and drawn")
    arguments = parser.parse_args()

    layout = klayout.db.Layout()
    layout.read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        print(f"gds: {arguments.gds} has the top cells {', '.join(tops) or 'none'}, not {arguments.top} alone")
        return 1

    allowed = re.compile(arguments.empty)
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
    unexpected = [name for name in empty if not allowed.fullmatch(name)]
    if unexpected:
        print(f"gds: {arguments.gds} has {len(unexpected)} empty cells, for example {', '.join(unexpected[:3])}")
        return 1

    for name in arguments.drawn:
        cell = layout.cell(name)
        if cell is None or cell.is_empty() or cell.bbox().empty():
            print(f"gds: {arguments.gds} does not draw {name}")
            return 1

    print(f"gds: {arguments.gds} is whole, {layout.cells()} cells under {arguments.top}"
          + (f", {', '.join(arguments.drawn)} drawn" if arguments.drawn else "")
          + f", {len(empty)} empty cells as allowed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
