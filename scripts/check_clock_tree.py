#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

from netlist import NetlistError, read_netlists
from simulation import FLOW_HOME, ROOT, CheckError, build_dir, run_tool

LIB_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
CORNER_TAGS = {"slow": "SS", "typical": "TT", "fast": "FF"}
MACRO_LIBS = ["fakeram_256x64.lib", "fakeram_256x128.lib"]
SLEW_LIMIT = re.compile(r"^\s*set_max_transition\s+(?P<args>.*-clock_path.*)$", re.MULTILINE)


def corner_libs(corner):
    tag = CORNER_TAGS[corner]
    libs = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            found = sorted(glob.glob(os.path.join(LIB_DIR, f"asap7sc7p5t_{group}_{vt}_{tag}_nldm_2*.lib*")))
            if not found:
                raise CheckError(f"no {group} {vt} library for the {corner} corner")
            libs.append(found[-1])
    return libs + [os.path.join(LIB_DIR, name) for name in MACRO_LIBS]


def pairs(items, what):
    result = {}
    for item in items:
        key, separator, value = item.partition("=")
        if not separator:
            raise CheckError(f"{what} {item} is not NAME=VALUE")
        result.setdefault(key, []).append(value)
    return result


def slew_limits(sdc_files):
    """The SDC's clock-path slew limits, by clock name ("*" for all clocks)."""
    limits = {}
    for path in sdc_files:
        with open(os.path.join(ROOT, path)) as f:
            text = f.read()
        for match in SLEW_LIMIT.finditer(text):
            args = match.group("args")
            value = re.search(r"(?<![-\w])(\d+(?:\.\d+)?)(?![\w.])", re.sub(r"\[.*\]", "", args))
            if not value:
                raise CheckError(f"{path}: unread slew limit: {match.group(0).strip()}")
            clocks = re.search(r"\[\s*get_clocks\s+\{?([^\]}]*)\}?\s*\]", args)
            names = clocks.group(1).split() if clocks else ["*"]
            if not clocks and "all_clocks" not in args:
                raise CheckError(f"{path}: unread slew limit: {match.group(0).strip()}")
            for name in names:
                limits[name] = min(float(value.group(1)), limits.get(name, float("inf")))
    return limits


def unread_corners(patterns, corners):
    """Files among the given parasitics whose corner is not among those read, each with its corner.
    A file's corner is the last word of its name: SS, TT or FF, or the corner's own name."""
    names = {tag: corner for corner, tag in CORNER_TAGS.items()}
    names.update({corner: corner for corner in CORNER_TAGS})
    unread = []
    for pattern in patterns:
        found = sorted(glob.glob(pattern))
        if not found:
            raise CheckError(f"no parasitics match {pattern}")
        for path in found:
            stem = os.path.basename(path)
            if stem.endswith(".spef"):
                stem = stem[:-len(".spef")]
            corner = names.get(stem.split("_")[-1])
            if not corner:
                raise CheckError(f"{path}: no corner in the file's name")
            if corner not in corners:
                unread.append((path, corner))
    return unread


class Tee:
    """Standard output, copied to the check's report."""

    def __init__(self, stream, path):
        self.stream = stream
        self.file = open(path, "w")

    def write(self, text):
        self.stream.write(text)
        self.file.write(text)
        return len(text)

    def flush(self):
        self.stream.flush()
        self.file.flush()


def block_instances(netlists, block):
    modules = read_netlists(netlists)
    found = []
    for module in modules.values():
        found += [instance.name.lstrip("\\") for instance in module.instances if instance.master == block]
    return sorted(found)


def session(folder, label, environment):
    out = os.path.join(folder, f"{label}.csv")
    log = os.path.join(folder, f"{label}.log")
    if os.path.exists(out):
        os.remove(out)
    environment = dict(environment, CT_OUT=out)
    code, text = run_tool("layout_session", [log, os.path.join(ROOT, "scripts", "clock_tree.tcl")], log,
                          timeout=3600, environment=environment)
    if code != 0 or not os.path.exists(out):
        tail = " | ".join(line for line in text.splitlines()[-3:])
        raise CheckError(f"the {label} session ended with {code}: {tail}")
    with open(out) as f:
        rows = [line.rstrip("\n").split(",") for line in f]
    if not rows or rows[-1][0] != "done":
        raise CheckError(f"the {label} session wrote no complete table, see {os.path.relpath(log)}")
    return rows


def main():
    parser = argparse.ArgumentParser(description="clock insertion, skew and clock-path slew of the flat layout. "
                                     "skew between clocks is judged at crossing registers, and a clock gate's "
                                     "clock pin is reported but left to the clock-gating check")
    parser.add_argument("--db", help="a placed database, timed with parasitics estimated from the placement")
    parser.add_argument("--netlist", action="append", default=[], help="the top's netlist, then its blocks'")
    parser.add_argument("--top", default="sbc_top")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE", help="the top's parasitics")
    parser.add_argument("--block", default="sbc_port", help="module of the hardened block")
    parser.add_argument("--block-spef", action="append", default=[], metavar="CORNER=FILE",
                        help="the block's parasitics, read for every copy")
    parser.add_argument("--corner", nargs="+", default=list(CORNER_TAGS), choices=sorted(CORNER_TAGS))
    parser.add_argument("--all-parasitics", action="append", default=[], metavar="GLOB",
                        help="parasitics of the run, each of whose corners must be read: the check fails "
                        "when a file matches none, or one's corner is not among --corner")
    parser.add_argument("--mode", action="append", default=[], metavar="NAME=SDC",
                        help="the first mode is the functional one")
    parser.add_argument("--insertion", action="append", default=[], metavar="CLOCK=PS")
    parser.add_argument("--skew", type=float, default=120.0, help="ps, within a clock and at crossings")
    parser.add_argument("--main-clock", default="clk_dsp")
    parser.add_argument("--name", default="clock_tree")
    args = parser.parse_args()

    folder = build_dir(args.name)
    sys.stdout = Tee(sys.stdout, os.path.join(folder, "report.txt"))
    try:
        modes = pairs(args.mode or ["func=constraints/sbc_top.func.sdc", "shift=constraints/sbc_top.shift.sdc"],
                      "mode")
        insertion = {clock: float(values[-1]) for clock, values in
                     pairs(args.insertion or ["clk_dsp=650", "clk_lnk=765", "clk_egr=765"], "insertion").items()}
        spef = {corner: values[-1] for corner, values in pairs(args.spef, "spef").items()}
        block_spef = {corner: values[-1] for corner, values in pairs(args.block_spef, "block spef").items()}
        for path in [args.db or ""] + args.netlist + list(spef.values()) + list(block_spef.values()):
            if path and not os.path.exists(path):
                raise CheckError(f"no file {path}")
        for files in modes.values():
            for path in files:
                if not os.path.exists(os.path.join(ROOT, path)):
                    raise CheckError(f"no constraints {path}")
        if bool(args.db) == bool(args.netlist):
            raise CheckError("give either a database or the netlists")
        if args.netlist and set(spef) != set(args.corner):
            raise CheckError(f"the top needs parasitics for each corner: {' '.join(args.corner)}")
        unread = unread_corners(args.all_parasitics, args.corner)
        if unread:
            for path, corner in unread:
                print(f"  {path} holds the {corner} corner, which is not read")
            raise CheckError(f"the run holds parasitics for corners left unread: "
                             f"{' '.join(sorted(set(corner for path, corner in unread)))}")
        copies = []
        if args.netlist and block_spef:
            if set(block_spef) != set(args.corner):
                raise CheckError(f"the block needs parasitics for each corner: {' '.join(args.corner)}")
            copies = block_instances(args.netlist[:1], args.block)
            if not copies:
                raise CheckError(f"no instance of {args.block} in the netlists")
        limits = slew_limits([path for files in modes.values() for path in files])
        divided = [clock for clock in insertion if clock != args.main_clock]
        crossings = []
        for clock in divided:
            crossings += [args.main_clock, clock, clock, args.main_clock]
    except (CheckError, NetlistError, OSError) as error:
        print(f"clock tree check: FAIL, {error}")
        return 1

    failures = []
    print(f"{'mode':<6} {'corner':<7} {'clock':<8} {'sinks':>6} {'insertion':>9} {'limit':>6} "
          f"{'skew':>6} {'limit':>6}")
    crossing_lines = []
    slew_lines = []
    for number, (mode, sdc_files) in enumerate(modes.items()):
        functional = number == 0
        if not functional and not limits:
            continue
        for corner in args.corner:
            environment = {
                "CT_LIBS": " ".join(corner_libs(corner)),
                "CT_SDC": " ".join(os.path.join(ROOT, path) for path in sdc_files),
                "CT_CROSSINGS": " ".join(crossings) if functional else "",
                "CT_SLEW": "1" if limits else "0",
                "CT_RC": os.path.join(FLOW_HOME, "platforms", "asap7", "setRC.tcl"),
            }
            if args.db:
                environment["CT_DB"] = os.path.abspath(args.db)
            else:
                environment["CT_NETLISTS"] = " ".join(os.path.abspath(path) for path in args.netlist)
                environment["CT_TOP"] = args.top
                items = ["-", os.path.abspath(spef[corner])]
                for copy in copies:
                    items += [copy, os.path.abspath(block_spef[corner])]
                environment["CT_SPEF"] = " ".join(items)
            try:
                rows = session(folder, f"{mode}_{corner}", environment)
            except CheckError as error:
                print(f"clock tree check: FAIL, {error}")
                return 1

            # insertion and skew in each clock
            arrivals = {}
            by_clock = {}
            unclocked = 0
            for row in rows:
                if row[0] == "sink":
                    pin, clocks, late, early = row[1], row[2].split(), float(row[3]), float(row[4])
                    arrivals[pin] = late
                    for clock in clocks:
                        by_clock.setdefault(clock, []).append((late, early, pin))
                elif row[0] == "unclocked":
                    unclocked += 1
                elif row[0] == "missing_clock":
                    failures.append(f"{mode} {corner}: no clock {row[1]} or {row[2]} for the crossing")
            if functional:
                for clock, limit in insertion.items():
                    sinks = by_clock.get(clock, [])
                    if not sinks:
                        failures.append(f"{corner}: no register on {clock}")
                        continue
                    latest = max(sinks)
                    earliest = min(sinks, key=lambda item: item[1])
                    skew = latest[0] - earliest[1]
                    print(f"{mode:<6} {corner:<7} {clock:<8} {len(sinks):>6} {latest[0]:>9.1f} {limit:>6.0f} "
                          f"{skew:>6.1f} {args.skew:>6.0f}")
                    if latest[0] > limit:
                        failures.append(f"{corner}: {clock} insertion {latest[0]:.1f} ps at {latest[2]}, "
                                        f"over {limit:.0f}")
                    if skew > args.skew:
                        failures.append(f"{corner}: {clock} skew {skew:.1f} ps between {earliest[2]} and "
                                        f"{latest[2]}, over {args.skew:.0f}")
                if unclocked:
                    print(f"note: {corner}: {unclocked} register clock pins carry no clock")

                # skew at the crossing registers
                # the requirements bound skew at crossing registers. a clock gate's clock pin is no
                # register: its enable path is timed by the clock-gating check, so gates are only
                # reported here
                worst = {}
                gates = {}
                ends = {}
                for row in rows:
                    if row[0] == "no_capture_clock":
                        failures.append(f"{corner}: no capturing clock pin found for {row[3]}")
                    if row[0] == "crossing_ends":
                        ends[(row[1], row[2])] = int(row[3])
                    if row[0] == "gate":
                        skew = abs(float(row[4]) - float(row[6]))
                        gates[(row[1], row[2])] = max(gates.get((row[1], row[2]), (-1.0, "", "")),
                                                      (skew, row[3], row[5]))
                    if row[0] != "cross":
                        continue
                    key = (row[1], row[2])
                    start, end = row[3], row[5]
                    skew = abs(float(row[4]) - float(row[6]))
                    count, largest = worst.get(key, (0, (-1.0, "", "")))
                    worst[key] = (count + 1, max(largest, (skew, start, end)))
                for launch, capture in zip(crossings[0::2], crossings[1::2]):
                    count, (skew, start, end) = worst.get((launch, capture), (0, (None, "", "")))
                    if not count:
                        crossing_lines.append(f"{corner:<7} {launch:>8} to {capture:<8} {0:>7} pairs "
                                              f"in {ends.get((launch, capture), 0)} ends")
                        continue
                    crossing_lines.append(f"{corner:<7} {launch:>8} to {capture:<8} {count:>7} pairs, worst "
                                          f"{skew:6.1f} ps ({start} to {end})")
                    if skew > args.skew:
                        failures.append(f"{corner}: skew {skew:.1f} ps from {start} ({launch}) to {end} "
                                        f"({capture}), over {args.skew:.0f}")
                for (launch, capture), (skew, start, end) in sorted(gates.items()):
                    crossing_lines.append(f"{corner:<7} {launch:>8} to {capture:<8} clock gate, not judged: "
                                          f"{skew:6.1f} ps ({start} to {end})")
                if not worst:
                    failures.append(f"{corner}: no crossing register found")

            # slew at every pin of the clock network
            if limits:
                over = 0
                highest = (0.0, "")
                checked = 0
                for row in rows:
                    if row[0] != "slew":
                        continue
                    clocks = row[2].split() or ["*"]
                    bound = min(limits.get(clock, limits.get("*", float("inf"))) for clock in clocks)
                    if bound == float("inf"):
                        continue
                    slew = max(float(row[3]), float(row[4]))
                    checked += 1
                    highest = max(highest, (slew, row[1]))
                    if slew > bound:
                        over += 1
                        if over <= 10:
                            failures.append(f"{mode} {corner}: clock slew {slew:.1f} ps at {row[1]}, over {bound:g}")
                if not checked:
                    failures.append(f"{mode} {corner}: no clock-tree pin under a slew limit")
                slew_lines.append(f"{mode:<6} {corner:<7} {checked:>7} pins, highest {highest[0]:.1f} ps at "
                                  f"{highest[1]}, {over} over")

    for line in crossing_lines:
        print(line)
    if limits:
        print(f"clock-path slew limits: {', '.join(f'{name} {value:g} ps' for name, value in limits.items())}")
        for line in slew_lines:
            print(line)
    else:
        print("no SDC sets set_max_transition -clock_path, so clock-tree slew is not measured")

    for failure in failures[:40]:
        print(f"  {failure}")
    if failures:
        print(f"clock tree check: FAIL, {len(failures)} errors")
        return 1
    print("clock tree check: PASS")
    return 0


if __name__ == "__main__":
    code = main()
    sys.stdout.flush()
    sys.exit(code)
