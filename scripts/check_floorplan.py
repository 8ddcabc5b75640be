#!/usr/bin/env python3
"""Holds a placed level and its flow settings to the floorplan and scan targets.

Usage: check_floorplan.py build/LEVEL [--config flow/LEVEL/config.mk]
"""

import argparse
import glob
import json
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
ASAP7 = os.path.join(FLOW_HOME, "platforms", "asap7")

# the floorplan's targets, from the specification
TARGETS = {
    "sbc_port": {"utilization": 0.62, "top_layer": "M6", "macros": "fakeram_256x64"},
    "sbc_top": {"utilization": 0.60, "top_layer": "M7", "macros": "fakeram_256x128"},
}
MAX_CHANNEL_UM = 12.0
MAX_CHAIN = 1000
SLVT_SHARE = 0.28
M7_SHARE = (0.30, 0.37)
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


class Check:
    def __init__(self):
        self.failures = 0

    def item(self, ok, name, detail):
        print("%s %-22s %s" % ("pass" if ok else "FAIL", name, detail))
        if not ok:
            self.failures += 1


def pending_keys(path="signoff/pending"):
    keys = {}
    if os.path.exists(path):
        with open(path) as text:
            for line in text:
                if line.strip():
                    keys[line.split()[0]] = True
    return keys


def read_config(path):
    settings = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"^export\s+(\w+)\s*=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS":
                    classes[macro] = words[1]
    return sizes, classes


def section(text, name):
    match = re.search(r"^%s\b.*?;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = []
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))
    pins = []
    for entry in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\w+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        special = re.search(r"\+\s+USE\s+(POWER|GROUND)", entry)
        if name and layer and place and not special:
            pins.append((name.group(1).replace("\\", ""), layer.group(1),
                         float(place.group(1)) / units, float(place.group(2)) / units))
    blockages = []
    for entry in section(text, "BLOCKAGES").split(";"):
        rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not rect:
            continue
        box = [float(v) / units for v in rect.groups()]
        layer = re.search(r"-\s+LAYER\s+(\w+)", entry)
        kind = "layer" if layer else ("soft" if "SOFT" in entry else "placement")
        blockages.append((kind, layer.group(1) if layer else None, box))
    return die, components, pins, blockages


def macro_instances(components, classes):
    return [c for c in components if classes.get(c[1]) == "BLOCK"]


def placed_box(component, sizes):
    name, master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_port(check, die, components, pins, blockages, sizes, classes, config):
    banks = sorted(macro_instances(components, classes), key=lambda c: (-c[3], c[2]))
    check.item(len(banks) == 8, "banks", "%d alignment banks" % len(banks))
    facing = True
    for row in (banks[:4], banks[4:]):
        row = sorted(row, key=lambda c: c[2])
        orients = [c[4] for c in row]
        facing &= orients == ["FN", "N", "FN", "N"]
    check.item(facing, "bank orientation", "each row two facing pairs, MY then R0, pins into a shared channel")
    check.item(config.get("SBC_BANK_PIN_CHANNEL") is not None, "bank pin channel", "%s um" % config.get("SBC_BANK_PIN_CHANNEL"))
    soft = [b for b in blockages if b[0] == "soft"]
    check.item(len(soft) >= 2, "keep-outs", "%d soft blockages over the bank pin channels" % len(soft))

    middle_y = (die[1] + die[3]) / 2
    outer = [p for p in pins if p[0].startswith("ing_")]
    inner = [p for p in pins if not p[0].startswith("ing_")]
    check.item(outer and all(p[3] > middle_y for p in outer), "pin sides: ingress", "%d ingress pins on the outer (north) edge" % len(outer))
    width = die[2] - die[0]
    centre = (die[0] + die[2]) / 2
    middle = all(p[3] < middle_y and abs(p[2] - centre) < 0.35 * width for p in inner)
    check.item(inner and middle, "pin sides: spine", "%d other pins at the middle of the inner (south) edge" % len(inner))


def check_top(check, die, components, pins, blockages, sizes, classes, config):
    partitions = sorted([c for c in components if c[1] == config.get("SBC_PARTITION", "sbc_port")], key=lambda c: c[0])
    corner_turn = [c for c in macro_instances(components, classes) if c[1] != config.get("SBC_PARTITION", "sbc_port")]
    check.item(len(partitions) == 8 and len(corner_turn) == 12, "macros",
               "%d partitions, %d corner-turn macros" % (len(partitions), len(corner_turn)))

    middle_y = (die[1] + die[3]) / 2
    north_ok = all(c[4] == "N" and c[3] > middle_y for c in partitions[:4])
    south_ok = all(c[4] == "FS" and c[3] < middle_y for c in partitions[4:])
    check.item(north_ok and south_ok, "partition orientation", "u_port0-3 R0 in the north row, u_port4-7 MX in the south row")
    spine_y0 = max(placed_box(c, sizes)[3] for c in partitions[4:]) if len(partitions) == 8 else die[1]
    spine_y1 = min(placed_box(c, sizes)[1] for c in partitions[:4]) if len(partitions) == 8 else die[3]
    row = sorted(corner_turn, key=lambda c: c[2])
    in_spine = all(spine_y0 <= placed_box(c, sizes)[1] and placed_box(c, sizes)[3] <= spine_y1 for c in row)
    one_row = len({round(c[3], 3) for c in row}) == 1
    facing = [c[4] for c in row] == ["FN", "N"] * 6
    check.item(in_spine and one_row and facing, "corner-turn orientation",
               "one row of six facing pairs in the spine, MY then R0, pins into a shared channel")

    widest = 0.0
    for north, row in ((True, partitions[:4]), (False, partitions[4:])):
        boxes = sorted(placed_box(c, sizes) for c in row)
        for left, right in zip(boxes, boxes[1:]):
            widest = max(widest, right[0] - left[2])
        edge = die[3] - boxes[0][3] if north else boxes[0][1] - die[1]
        widest = max(widest, edge)
    check.item(widest <= MAX_CHANNEL_UM, "channels", "widest channel %.2f um (at most %.0f)" % (widest, MAX_CHANNEL_UM))

    boxes = {c[0]: placed_box(c, sizes) for c in partitions}
    side_ok = True
    for name, layer, x, y in pins:
        match = re.match(r"ing(\d)_", name)
        if match:
            box = boxes.get("u_port" + match.group(1))
            north = int(match.group(1)) < 4
            side_ok &= box is not None and box[0] <= x <= box[2] and ((y > middle_y) == north)
        else:
            side_ok &= x <= die[0] + 1.0
    check.item(side_ok, "pin sides", "ingress over its own partition (ports 0-3 north, 4-7 south), all others west")

    m7 = [b[2] for b in blockages if b[0] == "layer" and b[1] == "M7"]
    covered = sum(b[2] - b[0] for b in m7 if b[3] - b[1] >= 0.99 * (die[3] - die[1]))
    share = covered / (die[2] - die[0])
    check.item(M7_SHARE[0] <= share <= M7_SHARE[1], "M7 reservation", "%.1f%% of the die width blocked on M7" % (100 * share))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build")
    parser.add_argument("--config")
    parser.add_argument("--def", dest="layout", help="another DEF of the level, such as the routed one")
    parser.add_argument("--slvt-share", type=float, default=SLVT_SHARE)
    args = parser.parse_args()

    level = os.path.basename(os.path.normpath(args.build))
    if level not in TARGETS:
        print("FAIL unknown level %s" % level)
        return 1
    target = TARGETS[level]
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    config_path = args.config or os.path.join(root, "flow", level, "config.mk")
    check = Check()

    needed = {
        "placed DEF": args.layout or os.path.join(args.build, "placed.def"),
        "outline": os.path.join(args.build, "outline.json"),
        "settings": config_path,
    }
    chains = glob.glob(os.path.join(args.build, "reports", "*", level, "*", "scan_chains.rpt"))
    needed["scan chain report"] = chains[0] if chains else os.path.join(args.build, "reports", "scan_chains.rpt")
    missing = [name for name, path in needed.items() if not os.path.isfile(path)]
    for name in missing:
        check.item(False, "input", "%s is missing: %s" % (name, needed[name]))
    if missing:
        print("floorplan check: %d failed" % check.failures)
        return 1

    config = read_config(config_path)
    with open(needed["outline"]) as text:
        outline = json.load(text)
    lefs = glob.glob(os.path.join(ASAP7, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += glob.glob(os.path.join(ASAP7, "lef", "fakeram_*.lef"))
    if level == "sbc_top":
        lefs.append(os.path.join(os.path.dirname(os.path.normpath(args.build)), "sbc_port", "sbc_port.lef"))
    sizes, classes = read_lef([path for path in lefs if os.path.isfile(path)])
    die, components, pins, blockages = read_def(needed["placed DEF"])

    # settings
    check.item(config.get("MAX_ROUTING_LAYER") == target["top_layer"], "routing layers",
               "signal routing up to %s (settings: %s)" % (target["top_layer"], config.get("MAX_ROUTING_LAYER")))
    high_pins = [p for p in pins if LAYERS.index(p[1]) > LAYERS.index(target["top_layer"])]
    check.item(not high_pins, "pin layers", "%d signal pins above %s" % (len(high_pins), target["top_layer"]))
    if level == "sbc_top":
        check.item(config.get("SBC_PARTITION_ORIENT") == "R0 MX", "settings: partitions",
                   "north and south row orientation '%s', planned 'R0 MX'" % config.get("SBC_PARTITION_ORIENT"))
        check.item(config.get("SBC_CORNER_TURN_ORIENT") == "MY R0", "settings: corner turn",
                   "pair orientation '%s', planned 'MY R0'" % config.get("SBC_CORNER_TURN_ORIENT"))

    # utilization: cells, taps and macros over the core, the top's less the partitions' outlines
    missing_masters = sorted({c[1] for c in components if c[1] not in sizes})
    check.item(not missing_masters, "views", "every placed master has a size (%s)" % ", ".join(missing_masters[:3]))
    core = outline["core_area"]
    area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for component in components:
        if component[1] not in sizes:
            continue
        width, height = sizes[component[1]]
        if component[1] == config.get("SBC_PARTITION"):
            area -= width * height
        else:
            used += width * height
    utilization = used / area
    check.item(utilization <= target["utilization"] + 0.005, "utilization",
               "%.1f%% of %.0f um2 (target %.0f%%)" % (100 * utilization, area, 100 * target["utilization"]))

    # the clock tree and repair add up to ten points after placement, so a placed level more than
    # ten points under its target misses it; such a miss passes only while signoff/pending lists it
    key = {"sbc_port": "port_utilization", "sbc_top": "top_utilization"}[level]
    listed = pending_keys().get(key, False)
    under = utilization < target["utilization"] - 0.10
    if under and listed:
        print("open %-22s %.1f%% against %.0f%%, listed in signoff/pending as %s"
              % ("utilization target", 100 * utilization, 100 * target["utilization"], key))
    else:
        check.item(not under and not listed, "utilization target",
                   "%.1f%% against %.0f%% (at most ten points under), %s %s in signoff/pending"
                   % (100 * utilization, 100 * target["utilization"], key, "listed" if listed else "not listed"))

    # threshold share of the logic cells, fill, taps and decaps left out
    logic = [c[1] for c in components if "_ASAP7_75t_" in c[1]
             and not c[1].startswith(("FILLER", "TAPCELL", "DECAP"))]
    slvt = sum(1 for master in logic if master.endswith("_ASAP7_75t_SL"))
    share = slvt / len(logic) if logic else 1.0
    check.item(logic and share <= args.slvt_share, "slvt share",
               "%.1f%% of %d cells (at most %.0f%%)" % (100 * share, len(logic), 100 * args.slvt_share))

    if level == "sbc_port":
        check_port(check, die, components, pins, blockages, sizes, classes, config)
    else:
        check_top(check, die, components, pins, blockages, sizes, classes, config)

    # scan chains
    lengths = []
    with open(needed["scan chain report"]) as text:
        for line in text:
            words = line.split()
            if len(words) >= 4 and words[0].isdigit():
                lengths.append(int(words[3]))
    scan_flops = sum(1 for c in components if c[1].startswith("SDF"))
    check.item(lengths and max(lengths) <= MAX_CHAIN, "scan chain length",
               "%d chains, longest %d flops (at most %d)" % (len(lengths), max(lengths or [0]), MAX_CHAIN))
    check.item(sum(lengths) == scan_flops, "scan chains", "%d flops in chains, %d scan flops placed" % (sum(lengths), scan_flops))

    print("floorplan check: %d failed" % check.failures)
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
