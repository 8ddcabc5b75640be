#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="top cell and merged cells of a hand-off GDS")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--filled", nargs="*", default=[], help="cells that must hold a layout")
    parser.add_argument("--empty", nargs="*", default=[], help="cells that have no layout in the kit")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"gds check: FAIL, {error}")
        return 1

    failures = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        failures.append(f"top cells {' '.join(tops) or 'none'}, not {args.top}")
    for name in args.filled:
        if layout.cell(name) is None:
            failures.append(f"no cell {name}")

    # a cell without shapes or instances is a view that the merge did not find
    empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())
    for name in empty:
        if name not in args.empty:
            failures.append(f"cell {name} is empty")

    for failure in failures:
        print(f"gds check: {failure}")
    if failures:
        print(f"gds check: FAIL, {args.gds}")
        return 1
    print(f"gds check: pass, {args.gds}: top {args.top}, {layout.cells()} cells, "
          f"empty as in the kit: {' '.join(empty) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
