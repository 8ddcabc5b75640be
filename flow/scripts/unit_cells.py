#!/usr/bin/env python3
"""Cell count and area of each unit of a synthesized netlist, by instance path."""

import re
import sys

from outline import read_lef_sizes


def unit_of(name):
    path = name.lstrip("\\").split(".")[:-1]
    for depth, part in enumerate(path):
        if part.startswith("u_"):
            return re.sub(r"\[\d+\]", "[*]", ".".join(path[:depth + 1]))
    return "(top)"


def main():
    netlist, lefs = sys.argv[1], sys.argv[2:]
    sizes, classes = read_lef_sizes(lefs)
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    units = {}
    with open(netlist) as text:
        for line in text:
            match = pattern.match(line)
            if not match or match.group(1) not in sizes:
                continue
            master, name = match.groups()
            width, height = sizes[master]
            entry = units.setdefault(unit_of(name), [0, 0.0, 0, 0.0])
            if classes.get(master) == "BLOCK":
                entry[2] += 1
                entry[3] += width * height
            else:
                entry[0] += 1
                entry[1] += width * height
    print("%-32s %9s %11s %7s %11s" % ("unit", "cells", "area_um2", "macros", "macro_um2"))
    total = [0, 0.0, 0, 0.0]
    for unit in sorted(units):
        cells, area, macros, macro_area = units[unit]
        print("%-32s %9d %11.1f %7d %11.1f" % (unit, cells, area, macros, macro_area))
        total = [a + b for a, b in zip(total, units[unit])]
    print("%-32s %9d %11.1f %7d %11.1f" % ("total", *total))


if __name__ == "__main__":
    main()
