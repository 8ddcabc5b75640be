#!/usr/bin/env python3
import argparse
import os
import sys

from check_clock_tree import CORNER_TAGS, block_instances, corner_libs, pairs
from netlist import NetlistError, read_netlists
from simulation import FLOW_HOME, ROOT, CheckError, build_dir, run_tool

CHECKS = {"max": "setup", "min": "hold"}
CROSSINGS = ["clk_lnk=clk_dsp", "clk_dsp=clk_lnk", "clk_dsp=clk_egr"]
BOUNDED = ["clk_cfg=clk_dsp", "clk_dsp=clk_cfg"]


def pending_keys(path):
    with open(path) as f:
        return {line.split()[0] for line in f if line.split()}


def session(folder, label, environment):
    out = os.path.join(folder, f"{label}.csv")
    log = os.path.join(folder, f"{label}.log")
    gaps = os.path.join(folder, f"{label}_constraints.rpt")
    for path in (out, gaps):
        if os.path.exists(path):
            os.remove(path)
    environment = dict(environment, FT_OUT=out, FT_GAPS=gaps)
    code, text = run_tool("layout_session", [log, os.path.join(ROOT, "scripts", "flat_timing.tcl")], log,
                          timeout=3600, environment=environment)
    rows = []
    if os.path.exists(out):
        with open(out) as f:
            rows = [line.rstrip("\n").split(",") for line in f]
    for row in rows:
        if row[0] == "unlinked":
            raise CheckError(f"the {label} session could not link {row[1]}, see {os.path.relpath(log)}")
        if row[0] == "unread":
            raise CheckError(f"the {label} session could not read {row[2]} ({row[3]}), see {os.path.relpath(log)}")
    if code != 0 or not rows or rows[-1][0] != "done":
        tail = " | ".join(line for line in text.splitlines()[-3:])
        raise CheckError(f"the {label} session ended with {code} and no complete table: {tail}")
    return rows, gaps


class Layout:
    def __init__(self, **items):
        self.__dict__.update(items)


def add_layout_arguments(parser):
    parser.add_argument("--netlist", action="append", default=[], help="the top's netlist, then its blocks'")
    parser.add_argument("--top", default="sbc_top")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE", help="the top's parasitics")
    parser.add_argument("--estimate", metavar="DB",
                        help="estimate the top's parasitics from this placed database, for trials only")
    parser.add_argument("--block", default="sbc_port", help="module of the hardened block")
    parser.add_argument("--block-spef", action="append", default=[], metavar="CORNER=FILE",
                        help="the block's parasitics, read for every copy")
    parser.add_argument("--corner", nargs="+", default=["slow", "fast"], choices=sorted(CORNER_TAGS))
    parser.add_argument("--mode", action="append", default=[], metavar="NAME=SDC",
                        help="the first mode is the functional one")
    parser.add_argument("--crossing", action="append", default=[], metavar="LAUNCH=CAPTURE",
                        help="a synchronous crossing of the functional mode, timed for setup and hold")
    parser.add_argument("--bounded", action="append", default=[], metavar="LAUNCH=CAPTURE",
                        help="a crossing of the functional mode bounded for setup only")


def read_layout(args, folder, estimate_corner):
    """The checked inputs of a flat timing run, with the top's parasitics estimated where asked."""
    modes = pairs(args.mode or ["func=constraints/sbc_top.func.sdc", "shift=constraints/sbc_top.shift.sdc"], "mode")
    crossings = [tuple(item.partition("=")[::2]) for item in args.crossing or CROSSINGS]
    bounded = [tuple(item.partition("=")[::2]) for item in args.bounded or BOUNDED]
    spef = {corner: values[-1] for corner, values in pairs(args.spef, "spef").items()}
    block_spef = {corner: values[-1] for corner, values in pairs(args.block_spef, "block spef").items()}
    for path in [args.estimate or ""] + args.netlist + list(spef.values()) + list(block_spef.values()):
        if path and not os.path.exists(path):
            raise CheckError(f"no file {path}")
    for files in modes.values():
        for path in files:
            if not os.path.exists(os.path.join(ROOT, path)):
                raise CheckError(f"no constraints {path}")
    if len(args.netlist) < 2:
        raise CheckError("give the top's netlist and the block's")
    if args.estimate and spef:
        raise CheckError("give either the top's parasitics or a database to estimate them from")
    if not args.estimate and set(spef) != set(args.corner):
        raise CheckError(f"the top needs parasitics for each corner: {' '.join(args.corner)}")
    if set(block_spef) != set(args.corner):
        raise CheckError(f"the block needs parasitics for each corner: {' '.join(args.corner)}")
    modules = read_netlists(args.netlist[1:])
    if args.block not in modules:
        raise CheckError(f"no module {args.block} in {' '.join(args.netlist[1:])}")
    copies = block_instances(args.netlist[:1], args.block)
    if not copies:
        raise CheckError(f"no instance of {args.block} in {args.netlist[0]}")

    # parasitics estimated from the placement, the same for every corner
    if args.estimate:
        estimate = os.path.join(folder, "top_estimate.spef")
        session(folder, "estimate", {
            "FT_LIBS": " ".join(corner_libs(estimate_corner)),
            "FT_ESTIMATE_DB": os.path.abspath(args.estimate),
            "FT_ESTIMATE_SPEF": estimate,
            "FT_RC": os.path.join(FLOW_HOME, "platforms", "asap7", "setRC.tcl"),
        })
        spef = {corner: estimate for corner in args.corner}

    return Layout(netlists=args.netlist, top=args.top, block=args.block, block_cells=len(modules[args.block].instances),
                  copies=copies, spef=spef, block_spef=block_spef, modes=modes, crossings=crossings, bounded=bounded)


def time_layout(folder, layout, mode, corner, delays):
    """One router session of a mode and corner, with the rows of its table and its constraint gaps."""
    items = ["-", os.path.abspath(layout.spef[corner])]
    for copy in layout.copies:
        items += [copy, os.path.abspath(layout.block_spef[corner])]
    return session(folder, f"{mode}_{corner}", {
        "FT_LIBS": " ".join(corner_libs(corner)),
        "FT_NETLISTS": " ".join(os.path.abspath(path) for path in layout.netlists),
        "FT_TOP": layout.top,
        "FT_COPIES": " ".join(layout.copies),
        "FT_SPEF": " ".join(items),
        "FT_SDC": " ".join(os.path.join(ROOT, path) for path in layout.modes[mode]),
        "FT_DELAYS": " ".join(delays),
    })


def link_errors(label, layout, rows, gaps):
    """Faults of linking, parasitics and constraints, any of which makes the session's slack unusable."""
    errors = []
    for row in rows:
        if row[0] == "copy" and int(row[2]) != layout.block_cells:
            errors.append(f"{label}: {row[1]} holds {row[2]} cells, the block's netlist {layout.block_cells}")
        elif row[0] == "unknown_driver":
            errors.append(f"{label}: unread line of the parasitics annotation: {row[1]}")
    bare = [row[2] for row in rows if row[0] in ("unannotated", "partial")]
    if bare:
        errors.append(f"{label}: {len(bare)} driven nets without parasitics or only in part, "
                      f"such as {', '.join(bare[:3])}")
    if [row[1] for row in rows if row[0] == "copy"] != layout.copies:
        errors.append(f"{label}: the session did not look at every copy of {layout.block}")
    with open(gaps) as f:
        gap_lines = [line.rstrip() for line in f if line.strip()]
    if gap_lines:
        errors.append(f"{label}: constraint gaps, see {os.path.relpath(gaps)}: {' | '.join(gap_lines[:4])}")
    return errors


def expected_pairs(layout, clocks, functional):
    """(delay, launch, capture) of every pair that must have a path."""
    expected = {(delay, clock, clock) for clock in clocks for delay in CHECKS}
    if functional:
        expected |= {(delay, launch, capture) for launch, capture in layout.crossings for delay in CHECKS}
        expected |= {("max", launch, capture) for launch, capture in layout.bounded}
    return expected


def main():
    parser = argparse.ArgumentParser(description="setup and hold of the flat layout, across the hierarchy")
    add_layout_arguments(parser)
    parser.add_argument("--setup-corner", default="slow", help="the corner at which setup is timed")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--key", default="flat_timing", help="the key of this check in the pending file")
    parser.add_argument("--name", default="flat_timing")
    args = parser.parse_args()

    folder = build_dir(args.name)
    try:
        if args.setup_corner not in args.corner:
            raise CheckError(f"the setup corner {args.setup_corner} is not among {' '.join(args.corner)}")
        if not os.path.exists(args.pending):
            raise CheckError(f"no file {args.pending}")
        pending = args.key in pending_keys(args.pending)
        layout = read_layout(args, folder, args.setup_corner)
    except (CheckError, NetlistError, OSError) as error:
        print(f"flat timing check: FAIL, {error}")
        return 1

    errors = []
    inside_lines = []
    cells = "no"
    worst_paths = []
    print(f"{'mode':<6} {'corner':<7} {'check':<6} {'launch':<9} {'capture':<9} {'ends':>7} {'failing':>8} "
          f"{'worst ps':>9}")
    for number, mode in enumerate(layout.modes):
        functional = number == 0
        for corner in args.corner:
            delays = ["max", "min"] if corner == args.setup_corner else ["min"]
            try:
                rows, gaps = time_layout(folder, layout, mode, corner, delays)
            except CheckError as error:
                print(f"flat timing check: FAIL, {error}")
                return 1
            label = f"{mode} {corner}"
            cells = next((row[1] for row in rows if row[0] == "cells"), cells)
            errors += link_errors(label, layout, rows, gaps)

            # table of clock pairs
            clocks = next((row[1].split() for row in rows if row[0] == "clocks"), [])
            if not clocks:
                errors.append(f"{label}: no clock")
            expected = expected_pairs(layout, clocks, functional)
            for launch, capture in sorted({(launch, capture) for _, launch, capture in expected}):
                if launch not in clocks or capture not in clocks:
                    errors.append(f"{label}: no clock {launch} or {capture} for the pair")
            for delay in delays:
                found = [row for row in rows if row[0] in ("pair", "unclocked") and row[1] == delay]
                if len([row for row in found if row[0] == "pair"]) != len(clocks) ** 2:
                    errors.append(f"{label}: {CHECKS[delay]} table has "
                                  f"{len([row for row in found if row[0] == 'pair'])} of {len(clocks) ** 2} pairs")
                inside = sorted((float(row[6]), row[2], row[7], row[8]) for row in rows
                                if row[0] == "inside" and row[1] == delay and int(row[4]))
                if len(inside) != len(layout.copies):
                    errors.append(f"{label}: {CHECKS[delay]} paths inside {len(inside)} of {len(layout.copies)} copies")
                elif inside:
                    inside_lines.append(f"{mode:<6} {corner:<7} {CHECKS[delay]:<6} worst {inside[0][0]:>7.1f} ps in "
                                        f"{inside[0][1]} ({inside[0][2]} to {inside[0][3]}), best copy "
                                        f"{inside[-1][0]:.1f} ps in {inside[-1][1]}")
                for row in found:
                    launch, capture, ends, failing = row[2], row[3], int(row[4]), int(row[5])
                    if not ends:
                        if (delay, launch, capture) in expected:
                            errors.append(f"{label}: no {CHECKS[delay]} path from {launch} to {capture}")
                        continue
                    slack = float(row[6])
                    print(f"{mode:<6} {corner:<7} {CHECKS[delay]:<6} {launch:<9} {capture:<9} {ends:>7} "
                          f"{failing:>8} {slack:>9.1f}")
                    if slack < 0:
                        worst_paths.append(f"{label} {CHECKS[delay]} {launch} to {capture}, {slack:.1f} ps: "
                                           f"{row[7]} to {row[8]}")

    print(f"linked {cells} cells, {len(layout.copies)} copies of {layout.block} with {layout.block_cells} cells each")
    print(f"paths inside a copy of {layout.block}:")
    for line in inside_lines:
        print(f"  {line}")
    if worst_paths:
        print("worst path of each failing pair:")
        for line in worst_paths:
            print(f"  {line}")
    for line in errors[:40]:
        print(f"  {line}")
    if errors:
        print(f"flat timing check: FAIL, {len(errors)} errors")
        return 1
    if worst_paths:
        if pending:
            print(f"flat timing check: FAIL-pending, negative slack in {len(worst_paths)} pairs, "
                  f"listed in {args.pending} under {args.key}")
            return 0
        print(f"flat timing check: FAIL, negative slack in {len(worst_paths)} pairs")
        return 1
    if pending:
        print(f"flat timing check: FAIL, {args.pending} lists {args.key}, but no slack is negative")
        return 1
    print("flat timing check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
