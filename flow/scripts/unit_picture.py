#!/usr/bin/env python3
"""Placement picture of a level from its DEF, one colour for each unit, with a table of the
macros and units that it shows."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# tableau colours with a stronger magenta, taken by the units in order of cell count
UNIT_COLOURS = [0x1F77B4, 0xD62728, 0x2CA02C, 0xFF7F0E, 0x9467BD, 0x8C564B, 0xE000E0, 0x17BECF,
                0xBCBD22, 0x393B79, 0xFFBB78, 0x98DF8A, 0xAEC7E8, 0xF7B6D2]
GLUE_COLOUR = 0x555555
BUFFER_COLOUR = 0xCFCFCF
OUTLINE_COLOUR = 0x000000

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
# cells that the layout adds at the top level: repair, hold, port, clock tree and scan buffers
BUFFER = re.compile(r"^(rebuffer|hold|input|output|load_slew|wire|split|clkbuf|scan_\w+_buffer)")
ROTATED = {"E", "W", "FE", "FW"}
ORIENT = {"N": "R0", "S": "R180", "E": "R90", "W": "R270", "FN": "MY", "FS": "MX", "FE": "MX90", "FW": "MY90"}


def read_lef_sizes(paths):
    sizes = {}
    blocks = set()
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
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "END" and words[1:] == [macro]:
                    macro = None
    return sizes, blocks


def read_def(path):
    units_per_micron = 1000.0
    die = None
    components = []
    section = None
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units_per_micron = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.match(r"^-?\d+(\.\d+)?$", word)]
                    die = [value / units_per_micron for value in numbers[:4]]
                elif words[0] == "COMPONENTS":
                    section = "COMPONENTS"
                continue
            if words[0] == "END" and words[1:] == ["COMPONENTS"]:
                break
            statement.extend(words)
            if statement[-1] != ";":
                continue
            name, master = statement[1], statement[2]
            if "PLACED" in statement or "FIXED" in statement:
                at = statement.index("PLACED") if "PLACED" in statement else statement.index("FIXED")
                x = float(statement[at + 2]) / units_per_micron
                y = float(statement[at + 3]) / units_per_micron
                components.append((name.replace("\\", ""), master, x, y, statement[at + 5]))
            statement = []
    return die, components


def class_of(name, master, blocks):
    if master in blocks:
        return "macro"
    if PHYSICAL.match(master):
        return None
    if "." in name:
        return re.sub(r"\[\d+\]", "[*]", name.split(".")[0])
    return "buffers" if BUFFER.match(name) else "glue"


def box_of(master, x, y, orient, sizes):
    width, height = sizes[master]
    if orient in ROTATED:
        width, height = height, width
    return x, y, x + width, y + height


def label(cell, layer, text, x, y):
    cell.shapes(layer).insert(db.DText(text, db.DTrans(db.DVector(x, y))))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--resolution", type=float, default=0.25, help="um per pixel")
    parser.add_argument("--text-scale", type=float, default=2.0, help="text and lines, times the viewer's own")
    parser.add_argument("--x-bands", type=float, nargs="*", default=[],
                        help="x bounds in um of bands whose cells are counted for each unit")
    parser.add_argument("--y-range", type=float, nargs=2, help="count only cells between these y in um")
    parser.add_argument("--y-bands", type=float, nargs="*", default=[],
                        help="y bounds in um of bands whose cells are counted for each unit")
    parser.add_argument("--x-range", type=float, nargs=2, help="count only cells between these x in um")
    parser.add_argument("--enlarge-below", type=int, default=200,
                        help="cells of a unit smaller than this are drawn as 2 um squares")
    args = parser.parse_args()

    sizes, blocks = read_lef_sizes(args.lef)
    die, components = read_def(args.def_file)
    if die is None or not components:
        print("no die area or no placed components in %s" % args.def_file, file=sys.stderr)
        return 1

    # sort cells by class
    classes = {}
    macros = []
    for name, master, x, y, orient in components:
        kind = class_of(name, master, blocks)
        if kind is None:
            continue
        if master not in sizes:
            print("no LEF size for %s (%s)" % (master, name), file=sys.stderr)
            return 1
        box = box_of(master, x, y, orient, sizes)
        if kind == "macro":
            macros.append((name, master, ORIENT.get(orient, orient), box))
        else:
            classes.setdefault(kind, []).append((box, sizes[master][0] * sizes[master][1]))
    units = sorted((kind for kind in classes if kind not in ("glue", "buffers")),
                   key=lambda kind: -len(classes[kind]))
    order = units + [kind for kind in ("glue", "buffers") if kind in classes]
    colours = {kind: UNIT_COLOURS[index % len(UNIT_COLOURS)] for index, kind in enumerate(units)}
    colours["glue"] = GLUE_COLOUR
    colours["buffers"] = BUFFER_COLOUR

    # table
    print("die %.3f x %.3f um" % (die[2] - die[0], die[3] - die[1]))
    print("%-36s %-18s %-5s %9s %9s %9s %9s" % ("macro", "master", "orient", "x0", "y0", "x1", "y1"))
    for name, master, orient, box in sorted(macros, key=lambda entry: (entry[1], -entry[3][1], entry[3][0])):
        print("%-36s %-18s %-5s %9.3f %9.3f %9.3f %9.3f" % (name, master, orient, *box))
    print("%-16s %7s %9s %9s %9s %9s %9s %9s %9s" %
          ("unit", "cells", "area_um2", "mean_x", "mean_y", "x0", "y0", "x1", "y1"))
    for kind in order:
        cells = classes[kind]
        area = sum(entry[1] for entry in cells)
        mean_x = sum((entry[0][0] + entry[0][2]) / 2 for entry in cells) / len(cells)
        mean_y = sum((entry[0][1] + entry[0][3]) / 2 for entry in cells) / len(cells)
        bounds = [min(entry[0][0] for entry in cells), min(entry[0][1] for entry in cells),
                  max(entry[0][2] for entry in cells), max(entry[0][3] for entry in cells)]
        print("%-16s %7d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" %
              (kind, len(cells), area, mean_x, mean_y, *bounds))

    # cells by band, counted at the cell's centre
    for axis, cuts, window in ((0, args.x_bands, args.y_range), (1, args.y_bands, args.x_range)):
        if not cuts:
            continue
        bounds = [die[axis]] + sorted(cuts) + [die[axis + 2]]
        names = ["%.0f-%.0f" % (low, high) for low, high in zip(bounds, bounds[1:])]
        print("%-16s" % ("band %s (um)" % "xy"[axis]) + "".join(" %9s" % name for name in names))
        for kind in order:
            counts = [0] * len(names)
            for (x0, y0, x1, y1), _ in classes[kind]:
                centre = ((x0 + x1) / 2, (y0 + y1) / 2)
                if window and not window[0] <= centre[1 - axis] < window[1]:
                    continue
                for index, (low, high) in enumerate(zip(bounds, bounds[1:])):
                    if low <= centre[axis] < high:
                        counts[index] += 1
            print("%-16s" % kind + "".join(" %9d" % count for count in counts))

    # layout of boxes, one layer a class
    # a cell narrower than a pixel is widened to one, or the viewer leaves it out
    pixel = args.resolution
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    # the viewer draws later layers on top, so the buffers go first and the smallest unit last
    layers = {}
    drawing_order = list(reversed(order))
    for index, kind in enumerate(drawing_order):
        layers[kind] = layout.layer(index + 1, 0)
        region = db.Region()
        enlarge = kind in units and len(classes[kind]) < args.enlarge_below
        for (x0, y0, x1, y1), _ in classes[kind]:
            centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
            half_x = 1.0 if enlarge else max(x1 - x0, pixel) / 2
            half_y = 1.0 if enlarge else max(y1 - y0, pixel) / 2
            region.insert(db.DBox(centre_x - half_x, centre_y - half_y, centre_x + half_x,
                                  centre_y + half_y).to_itype(layout.dbu))
        top.shapes(layers[kind]).insert(region.merged())
    outline = layout.layer(100, 0)
    text = layout.layer(101, 0)
    top.shapes(outline).insert(db.DBox(*die).to_itype(layout.dbu))

    # macro names, in the viewer's font, which grows with the text scale
    line = 12 * args.text_scale * pixel
    for name, master, orient, (x0, y0, x1, y1) in macros:
        top.shapes(outline).insert(db.DBox(x0, y0, x1, y1).to_itype(layout.dbu))
        index = re.search(r"\[(\d+)\]", name)
        if x1 - x0 > 10 * line:
            label(top, text, "%s %s" % (name, orient), x0 + 0.5 * line, y1 - 1.3 * line)
        else:
            label(top, text, index.group(1) if index else name, x0 + 0.3 * line, y1 - 1.3 * line)
            label(top, text, orient, x0 + 0.3 * line, y1 - 2.5 * line)

    # legend below the die
    columns = 3
    step_x = (die[2] - die[0]) / columns
    square = 1.1 * line
    pitch = 1.7 * line
    for index, kind in enumerate(order):
        column, row = index % columns, index // columns
        x = die[0] + column * step_x
        y = die[1] - (row + 1) * pitch - 0.5 * line
        top.shapes(layers[kind]).insert(db.DBox(x, y, x + square, y + square).to_itype(layout.dbu))
        top.shapes(outline).insert(db.DBox(x, y, x + square, y + square).to_itype(layout.dbu))
        count = len(classes[kind])
        if kind in units:
            name = "%s, %d cells%s" % (kind, count, ", drawn larger" if count < args.enlarge_below else "")
        elif kind == "glue":
            name = "glue logic outside the units, %d cells" % count
        else:
            name = "repair, hold, port and clock buffers, %d cells" % count
        label(top, text, name, x + 1.6 * square, y + 0.1 * square)
    rows = (len(order) + columns - 1) // columns
    bar_y = die[1] - rows * pitch - 0.5 * line
    x = die[0] + (columns - 1) * step_x
    top.shapes(outline).insert(db.DBox(x, bar_y, x + 100, bar_y + 0.3 * square).to_itype(layout.dbu))
    label(top, text, "100 um", x + 105, bar_y - 0.2 * square)
    bottom = bar_y - 1.2 * line
    top_edge = die[3] + (2.2 * line if args.title else 0.5 * line)
    if args.title:
        label(top, text, args.title, die[0], die[3] + 0.5 * line)
    frame = db.DBox(die[0] - 0.5 * line, bottom, die[2] + 0.5 * line, top_edge)

    # drawing
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("text-color", "#000000")
    view.show_layout(layout, False)
    view.max_hier()
    view.add_missing_layers()
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current()
        number = properties.source_layer
        if number in (100, 101):
            properties.fill_color = OUTLINE_COLOUR
            properties.frame_color = OUTLINE_COLOUR
            properties.dither_pattern = 1
            properties.width = 1
        else:
            colour = colours[drawing_order[number - 1]]
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = 0
            properties.width = 0
        iterator.next()
    pixels_wide = round(frame.width() / pixel)
    pixels_high = round(frame.height() / pixel)
    view.save_image_with_options(args.png, pixels_wide, pixels_high, 0, 1, 1.0 / args.text_scale, frame, False)
    print("wrote %s, %d x %d pixels" % (args.png, pixels_wide, pixels_high))
    return 0


if __name__ == "__main__":
    sys.exit(main())
