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
DIE_GOAL_UM2 = 174100.0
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
    height = die[3] - die[1]
    # the credit output goes to the top's credit register in the spine, so it stands on the inner edge
    outer = [p for p in pins if p[0].startswith(("ing_", "scan_in", "scan_out")) and p[0] != "ing_credit"]
    inner = [p for p in pins if p not in outer]
    misplaced = [p[0] for p in outer if p[2] >= die[0] + 1.0]
    check.item(outer and not misplaced, "pin sides: outer",
               "%d ingress and scan pins on the outer (west) edge%s"
               % (len(outer), ", misplaced: " + ", ".join(misplaced[:3]) if misplaced else ""))
    middle = all(p[2] > die[2] - 1.0 and abs(p[3] - middle_y) < 0.35 * height for p in inner)
    check.item(inner and middle, "pin sides: spine", "%d other pins at the middle of the inner (east) edge" % len(inner))
    clocks = [p for p in inner if p[0] in ("clk_dsp", "clk_lnk")]
    check.item(len(clocks) == 2 and all(abs(p[3] - middle_y) < 2.0 for p in clocks), "pin sides: clocks",
               "clk_dsp and clk_lnk within 2 um of the inner edge's centre (%s)"
               % ", ".join("%s at %.2f um" % (p[0], p[3]) for p in clocks))


def check_top(check, die, components, pins, blockages, sizes, classes, config):
    partitions = sorted([c for c in components if c[1] == config.get("SBC_PARTITION", "sbc_port")], key=lambda c: c[0])
    corner_turn = [c for c in macro_instances(components, classes) if c[1] != config.get("SBC_PARTITION", "sbc_port")]
    check.item(len(partitions) == 8 and len(corner_turn) == 12, "macros",
               "%d partitions, %d corner-turn macros" % (len(partitions), len(corner_turn)))
    if len(partitions) != 8 or len(corner_turn) != 12:
        return

    area = (die[2] - die[0]) * (die[3] - die[1])
    check.item(area <= DIE_GOAL_UM2, "die area", "%.0f um2 (%.2f x %.2f um, at most %.0f)"
               % (area, die[2] - die[0], die[3] - die[1], DIE_GOAL_UM2))

    middle_x = (die[0] + die[2]) / 2
    boxes = {c[0]: placed_box(c, sizes) for c in partitions}
    west = partitions[:4]
    east = partitions[4:]
    columns_ok = all(c[4] == "N" and boxes[c[0]][2] < middle_x for c in west) and \
        all(c[4] == "FN" and boxes[c[0]][0] > middle_x for c in east)
    rows_ok = all(boxes[a[0]][1] > boxes[b[0]][1] for column in (west, east) for a, b in zip(column, column[1:]))
    check.item(columns_ok and rows_ok, "partition orientation",
               "u_port0-3 R0 in the west column and u_port4-7 MY in the east column, each from north to south")

    spine_x0 = max(boxes[c[0]][2] for c in west)
    spine_x1 = min(boxes[c[0]][0] for c in east)
    memory_boxes = {c[0]: placed_box(c, sizes) for c in corner_turn}
    in_spine = all(spine_x0 <= b[0] and b[2] <= spine_x1 for b in memory_boxes.values())
    west_memories = [c for c in corner_turn if memory_boxes[c[0]][2] <= (spine_x0 + spine_x1) / 2 + 0.5]
    east_memories = [c for c in corner_turn if c not in west_memories]
    oriented = len(west_memories) == 6 and all(c[4] == "N" for c in west_memories) and \
        all(c[4] == "FN" for c in east_memories)
    back_to_back = oriented and max(memory_boxes[c[0]][2] for c in west_memories) <= \
        min(memory_boxes[c[0]][0] for c in east_memories) <= max(memory_boxes[c[0]][2] for c in west_memories) + 1.0
    index = {}
    for c in corner_turn:
        match = re.search(r"g_mem\[(\d+)\]", c[0])
        if match:
            index[int(match.group(1))] = memory_boxes[c[0]]
    paired = len(index) == 12 and all(
        abs(index[n][0] - index[n + 6][0]) < 0.01 and -0.01 < abs(index[n][1] - index[n + 6][1]) - (index[n][3] - index[n][1]) < 40.0
        for n in range(6))
    check.item(in_spine and back_to_back and paired, "corner-turn orientation",
               "two back-to-back columns of six in the spine, R0 west and MY east, memories c and c + 6 one above the other")

    widest = 0.0
    for column in (west, east):
        column_boxes = sorted((boxes[c[0]] for c in column), key=lambda b: b[1])
        for lower, upper in zip(column_boxes, column_boxes[1:]):
            widest = max(widest, upper[1] - lower[3])
        widest = max(widest, column_boxes[0][1] - die[1], die[3] - column_boxes[-1][3])
    for c in west:
        widest = max(widest, boxes[c[0]][0] - die[0])
    for c in east:
        widest = max(widest, die[2] - boxes[c[0]][2])
    check.item(widest <= MAX_CHANNEL_UM, "channels", "widest channel or edge strip %.2f um (at most %.0f)" % (widest, MAX_CHANNEL_UM))

    west_boxes = sorted((boxes[c[0]] for c in west), key=lambda b: b[1])
    channel = max(zip(west_boxes, west_boxes[1:]), key=lambda pair: pair[1][1] - pair[0][3])
    channel_y0, channel_y1 = channel[0][3], channel[1][1]
    wrong = []
    for name, layer, x, y in pins:
        match = re.match(r"(?:ing(\d)_|scan_(?:in|out)\[(\d+)\])", name)
        port = None
        if match and match.group(1) is not None:
            port = int(match.group(1))
        elif match and int(match.group(2)) < 128:
            port = int(match.group(2)) // 16
        if port is not None:
            box = boxes["u_port%d" % port]
            edge = x <= die[0] + 1.0 if port < 4 else x >= die[2] - 1.0
            ok = edge and box[1] <= y <= box[3]
        elif name.startswith("egr_"):
            ok = y >= die[3] - 1.0 and spine_x0 <= x <= spine_x1
        elif match:
            ok = y <= die[1] + 1.0 and spine_x0 <= x <= spine_x1
        else:
            ok = x <= die[0] + 1.0 and channel_y0 <= y <= channel_y1
        if not ok:
            wrong.append(name)
    check.item(not wrong, "pin sides", "ingress and partition scan beside their own partition, egress at the spine's "
               "north end, the top's own scan ports at its south end, all others on the west edge in the channel "
               "(%d misplaced%s)" % (len(wrong), ": " + ", ".join(wrong[:3]) if wrong else ""))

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
        check.item(config.get("SBC_PARTITION_ORIENT") == "R0 MY", "settings: partitions",
                   "west and east column orientation '%s', planned 'R0 MY'" % config.get("SBC_PARTITION_ORIENT"))
        check.item(config.get("SBC_CORNER_TURN_ORIENT") == "R0 MY", "settings: corner turn",
                   "memory column orientation '%s', planned 'R0 MY'" % config.get("SBC_CORNER_TURN_ORIENT"))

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
