#!/usr/bin/env python3
"""Outline of a partition or of the top, from a synthesized netlist."""

import argparse
import json
import math
import re
import sys

SCAN_TWIN = [
    (re.compile(r"^DFFHQNx(\d)_(ASAP7_75t_\w+)$"), r"SDFHx\1_\2"),
    (re.compile(r"^DFFLQNx(\d)_(ASAP7_75t_\w+)$"), r"SDFLx\1_\2"),
]


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS":
                    classes[macro] = words[1]
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def read_instances(netlist, masters):
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    counts = {}
    with open(netlist) as text:
        for line in text:
            match = pattern.match(line)
            if match and match.group(1) in masters:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def scan_twin(master):
    for pattern, twin in SCAN_TWIN:
        if pattern.match(master):
            return pattern.sub(twin, master)
    return None


def content(args):
    sizes, classes = read_lef_sizes(args.lef)
    counts = read_instances(args.netlist, sizes)
    figures = {"cells": 0, "flops": 0, "cell_area": 0.0, "scan_area": 0.0, "macros": 0, "macro_area": 0.0}
    for master, count in counts.items():
        width, height = sizes[master]
        if classes.get(master) == "BLOCK":
            figures["macros"] += count
            figures["macro_area"] += count * width * height
            continue
        figures["cells"] += count
        figures["cell_area"] += count * width * height
        twin = scan_twin(master)
        if twin and twin in sizes:
            figures["flops"] += count
            twin_width, twin_height = sizes[twin]
            figures["scan_area"] += count * (twin_width * twin_height - width * height)
    figures["margin_area"] = args.margin * (figures["cell_area"] + figures["scan_area"])
    figures["needed_area"] = figures["cell_area"] + figures["scan_area"] + figures["margin_area"]
    return figures


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def port_outline(args):
    figures = content(args)
    if args.core_size:
        width, height = (snap_up(value, grid) for value, grid in zip(args.core_size, (args.x_grid, args.y_grid)))
        taps = (height / args.row_height) * (width / args.tap_distance + 2) * args.tap_area
    else:
        core_area = (figures["needed_area"] + figures["macro_area"]) / args.utilization
        for _ in range(3):
            width = snap_up(math.sqrt(core_area * args.aspect), args.x_grid)
            height = snap_up(width / args.aspect, args.y_grid)
            taps = (height / args.row_height) * (width / args.tap_distance + 2) * args.tap_area
            core_area = (figures["needed_area"] + figures["macro_area"] + taps) / args.utilization
        width = snap_up(math.sqrt(core_area * args.aspect), args.x_grid)
        height = snap_up(width / args.aspect, args.y_grid)
    margin = args.core_margin
    figures.update({
        "tap_area": taps,
        "core_width": width, "core_height": height,
        "die_width": width + 2 * margin, "die_height": height + 2 * margin,
        "core_margin": margin, "aspect": width / height,
        "utilization": (figures["needed_area"] + figures["macro_area"] + taps) / (width * height),
    })
    return figures


def top_outline(args):
    figures = content(args)
    with open(args.partition) as text:
        partition = json.load(text)
    part_width, part_height = partition["die_width"], partition["die_height"]

    # two columns of four partitions beside a vertical spine, with one channel across the west
    # column at mid-height for the west-edge pins, and the same height left in the east column
    width = snap_up(2 * args.edge_x + 2 * part_width + args.spine, args.x_grid)
    height = snap_up(2 * args.edge_y + 4 * part_height + args.channel, args.y_grid)
    own = width * height - 8 * part_width * part_height
    figures.update({
        "partition_width": part_width, "partition_height": part_height,
        "channel": args.channel, "spine_width": args.spine,
        "edge_x": args.edge_x, "edge_y": args.edge_y,
        "die_width": width, "die_height": height,
        "core_width": width, "core_height": height, "core_margin": 0.0,
        "own_area": own,
        "aspect": width / height,
        "utilization": (figures["needed_area"] + figures["macro_area"]) / own,
    })
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["port", "top"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--margin", type=float, default=0.12)
    parser.add_argument("--aspect", type=float, default=1.0)
    parser.add_argument("--core-size", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--core-margin", type=float, default=1.08)
    parser.add_argument("--x-grid", type=float, default=0.432)
    parser.add_argument("--y-grid", type=float, default=2.16)
    parser.add_argument("--row-height", type=float, default=0.27)
    parser.add_argument("--tap-distance", type=float, default=25.0)
    parser.add_argument("--tap-area", type=float, default=0.0292)
    parser.add_argument("--partition")
    parser.add_argument("--spine", type=float, default=54.0)
    parser.add_argument("--channel", type=float, default=8.64)
    parser.add_argument("--edge-x", type=float, default=2.16)
    parser.add_argument("--edge-y", type=float, default=0.0)
    parser.add_argument("--max-channel", type=float, default=12.0)
    parser.add_argument("--max-die-area", type=float)
    parser.add_argument("--json", required=True)
    parser.add_argument("--make", required=True)
    args = parser.parse_args()

    figures = port_outline(args) if args.level == "port" else top_outline(args)
    margin = figures["core_margin"]
    die = (0.0, 0.0, figures["die_width"], figures["die_height"])
    core = (margin, margin, margin + figures["core_width"], margin + figures["core_height"])
    figures["die_area"] = die
    figures["core_area"] = core

    with open(args.json, "w") as out:
        json.dump(figures, out, indent=2, sort_keys=True)
    with open(args.make, "w") as out:
        out.write("export DIE_AREA = %s\n" % " ".join("%.3f" % v for v in die))
        out.write("export CORE_AREA = %s\n" % " ".join("%.3f" % v for v in core))

    for key in sorted(figures):
        value = figures[key]
        if isinstance(value, float):
            value = "%.2f" % value
        print("outline %-16s %s" % (key, value))
    if args.level == "port" and figures["utilization"] > args.utilization + 0.005:
        print("outline: the fixed core holds the content at %.1f%%, above %.1f%%"
              % (100 * figures["utilization"], 100 * args.utilization), file=sys.stderr)
        return 1
    if figures.get("channel", 0) > args.max_channel:
        print("outline: the channel exceeds %.1f um" % args.max_channel, file=sys.stderr)
        return 1
    die_area = figures["die_width"] * figures["die_height"]
    if args.max_die_area and die_area > args.max_die_area:
        print("outline: the die takes %.0f um2, above %.0f" % (die_area, args.max_die_area), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
