#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from collections import Counter

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELL = re.compile(r"_ASAP7_75t_([A-Z]+)$")
THRESHOLDS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL = {"FILLER": "fill", "TAPCELL": "tap", "DECAP": "decap"}


class TableError(Exception):
    pass


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        try:
            with open(path) as text:
                for line in text:
                    words = line.split()
                    if len(words) >= 2 and words[0] == "MACRO":
                        macro = words[1]
                    elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                        sizes[macro] = float(words[1]) * float(words[3])
        except (OSError, UnicodeDecodeError, ValueError) as error:
            raise TableError(f"can't read {path}: {error}")
    return sizes


def read_components(path):
    design = None
    declared = None
    masters = Counter()
    unplaced = 0
    try:
        with open(path) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "DESIGN" and design is None:
                    design = words[1]
                if words[:1] == ["COMPONENTS"]:
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        raise TableError(f"{path}: can't read the COMPONENTS line '{line.strip()}'")
                    declared = int(words[1])
                    break
            if declared is None:
                raise TableError(f"{path} has no COMPONENTS section")

            # an entry may span lines, so tokens are gathered up to its semicolon
            entry = []
            ended = False
            for number, line in enumerate(text, 1):
                words = line.split()
                if words[:2] == ["END", "COMPONENTS"]:
                    ended = True
                    break
                for word in words:
                    if word != ";":
                        entry.append(word)
                        continue
                    if len(entry) < 3 or entry[0] != "-" or entry[2] in ("+", "-", ";"):
                        raise TableError(f"{path}: can't read component '{' '.join(entry[:4])}' "
                                         f"{number} lines into COMPONENTS")
                    masters[entry[2]] += 1
                    if not {"PLACED", "FIXED", "COVER"} & set(entry[3:]):
                        unplaced += 1
                    entry = []
            if not ended:
                raise TableError(f"{path} ends inside its COMPONENTS section")
            if entry:
                raise TableError(f"{path}: the last component '{' '.join(entry[:3])}' has no semicolon")
    except (OSError, UnicodeDecodeError) as error:
        raise TableError(f"can't read {path}: {error}")

    found = sum(masters.values())
    if found != declared:
        raise TableError(f"{path} declares {declared} components and lists {found}")
    if unplaced:
        raise TableError(f"{path} has {unplaced} components that are not placed")
    return design, masters


class Level:
    def __init__(self):
        self.logic = Counter()
        self.area = Counter()
        self.physical = Counter()
        self.memories = Counter()
        self.partitions = 0

    def add(self, other, copies=1):
        for name in ("logic", "area", "physical", "memories"):
            mine = getattr(self, name)
            for key, value in getattr(other, name).items():
                mine[key] += copies * value
        self.partitions += copies * other.partitions

    def standard_cells(self):
        return sum(self.logic.values()) + sum(self.physical.values())

    def slvt_share(self):
        return self.logic["SLVT"] / sum(self.logic.values())

    def slvt_area_share(self):
        return self.area["SLVT"] / sum(self.area.values())


def tally(masters, sizes, partition, path):
    level = Level()
    for master, count in masters.items():
        if master == partition:
            level.partitions += count
            continue
        cell = CELL.search(master)
        if not cell:
            level.memories[master] += count
            continue
        kind = next((kind for prefix, kind in PHYSICAL.items() if master.startswith(prefix)), None)
        if kind:
            level.physical[kind] += count
            continue
        threshold = THRESHOLDS.get(cell.group(1))
        if threshold is None:
            raise TableError(f"{path}: no threshold is known for {master}")
        if master not in sizes:
            raise TableError(f"{path}: no LEF gives the size of {master}")
        level.logic[threshold] += count
        level.area[threshold] += count * sizes[master]
    if not level.logic:
        raise TableError(f"{path} places no logic cells")
    return level


def resolve_commit(commit):
    result = subprocess.run(["git", "rev-parse", "--verify", "--quiet", "--short", f"{commit}^{{commit}}"],
                            cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise TableError(f"no commit {commit} in the repository")
    return result.stdout.strip()


def write_table(path, rows, copies, partition, run, commit):
    lines = [
        f".. generated by scripts/cell_table.py (make cell-table) from the final DEFs of run {run}, "
        f"commit {commit}; do not edit",
        "",
        f"Cells as placed in the final layouts of run {run} (commit {commit}). Logic cells are all",
        "standard cells except the fill, tap and decap cells, which are counted apart. The whole",
        f"block counts the top's own cells and {copies} times those of one ``{partition}``.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Level",
        "     - Logic cells",
        "     - Tap cells",
        "     - Decap cells",
        "     - Fill cells",
        "     - All standard cells",
        "     - Memories",
    ]
    for title, level in rows:
        memories = ", ".join(f"{count} ``{name}``" for name, count in sorted(level.memories.items())) or "none"
        lines += [f"   * - {title}", f"     - {sum(level.logic.values()):,}", f"     - {level.physical['tap']:,}",
                  f"     - {level.physical['decap']:,}", f"     - {level.physical['fill']:,}",
                  f"     - {level.standard_cells():,}", f"     - {memories}"]
    lines += [
        "",
        "Threshold of the logic cells, by the suffix of the cell name (``_SL``, ``_L``, ``_R``):",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Level",
        "     - SLVT",
        "     - LVT",
        "     - RVT",
        "     - SLVT share of cells",
        "     - SLVT share of cell area",
    ]
    for title, level in rows:
        lines += [f"   * - {title}", f"     - {level.logic['SLVT']:,}", f"     - {level.logic['LVT']:,}",
                  f"     - {level.logic['RVT']:,}", f"     - {100 * level.slvt_share():.1f}%",
                  f"     - {100 * level.slvt_area_share():.1f}%"]
    lines.append("")
    with open(path, "w") as f:
        f.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="cells as placed and their threshold share, per level and "
                                     "for the whole block, as reStructuredText")
    parser.add_argument("--port-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="standard cell LEFs, for the cell areas")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        if not args.run:
            raise TableError("name the run that built the layouts (RUN)")
        commit = resolve_commit(args.commit) if args.commit else None
        if not commit:
            raise TableError("name the commit that built the layouts (COMMIT)")
        sizes = read_sizes(args.lef)
        partition, port_masters = read_components(args.port_def)
        top, top_masters = read_components(args.top_def)
        port = tally(port_masters, sizes, partition, args.port_def)
        own = tally(top_masters, sizes, partition, args.top_def)
        if not own.partitions:
            raise TableError(f"{args.top_def} places no {partition}")
    except TableError as error:
        print(f"cell table: FAIL, {error}")
        return 1

    whole = Level()
    whole.add(own)
    whole.add(port, own.partitions)
    rows = [(f"``{partition}``, one partition", port), (f"``{top}``, own cells", own),
            (f"whole block, ``{top}`` and {own.partitions} partitions", whole)]
    write_table(args.out, rows, own.partitions, partition, args.run, commit)
    for title, level in rows:
        print(f"{title}: {sum(level.logic.values())} logic cells, {level.standard_cells()} standard cells, "
              f"slvt {100 * level.slvt_share():.1f}% of cells and {100 * level.slvt_area_share():.1f}% of area")
    print(f"cell table: written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
