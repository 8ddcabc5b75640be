#!/usr/bin/env python3
"""Test of the clock-tree check's corners, run after make check-clock-tree.

1. The check's report holds, for every corner and mode, the row of the clock-path slew with the pins
   that it read, and in the functional mode the insertion row of every clock; and it ends with the
   check's verdict, which is FAIL where a row counts a pin over the limit.
2. Run again with one corner left out in turn, the check fails and names the corner left unread,
   since sign-off's run holds parasitics for it.
3. Run at the typical corner alone, with the constraints' clock-path slew limit cut to a doctored
   value, the check fails on typical rows in every mode.
"""
import argparse
import os
import re
import subprocess
import sys

from simulation import ROOT, CheckError, build_dir

SLEW_ROW = re.compile(r"^(?P<mode>\S+)\s+(?P<corner>slow|typical|fast)\s+(?P<pins>\d+) pins, highest "
                      r"(?P<slew>\d+\.\d) ps at (?P<pin>\S+), (?P<over>\d+) over$")
INSERTION_ROW = re.compile(r"^(?P<mode>\S+)\s+(?P<corner>slow|typical|fast)\s+(?P<clock>\S+)\s+(?P<sinks>\d+)\s+"
                           r"(?P<insertion>-?\d+\.\d)\s+\d+\s+(?P<skew>-?\d+\.\d)\s+\d+$")
VERDICT = re.compile(r"^clock tree check: (PASS|FAIL)")
SDC_LIMIT = re.compile(r"^(\s*set_max_transition\s+)\d+(?:\.\d+)?(\s+.*-clock_path)", re.MULTILINE)


def read_report(path, corners, modes, clocks):
    """Faults of a report of the check, and its slew rows by mode and corner."""
    if not os.path.exists(path):
        return [f"no report {path}"], {}
    with open(path) as f:
        lines = [line.rstrip("\n") for line in f]
    verdicts = [line for line in lines if VERDICT.match(line)]
    faults = []
    if len(verdicts) != 1 or lines[-1] != verdicts[0]:
        faults.append(f"{path}: the report does not end with the check's one verdict")
    slew = {}
    insertion = {}
    for line in lines:
        match = SLEW_ROW.match(line)
        if match:
            slew[(match["mode"], match["corner"])] = match
        match = INSERTION_ROW.match(line)
        if match:
            insertion[(match["mode"], match["corner"], match["clock"])] = match
    for corner in corners:
        for number, mode in enumerate(modes):
            row = slew.get((mode, corner))
            if not row:
                faults.append(f"no slew row for {mode} at {corner}")
            elif int(row["pins"]) == 0:
                faults.append(f"the slew row for {mode} at {corner} reads no pin")
            if number == 0:
                for clock in clocks:
                    if (mode, corner, clock) not in insertion:
                        faults.append(f"no insertion row for {clock} in {mode} at {corner}")
    over = [key for key, row in slew.items() if int(row["over"])]
    if over and verdicts and verdicts[0].startswith("clock tree check: PASS"):
        faults.append(f"the check passes with pins over the limit in {' and '.join(' '.join(key) for key in over)}")
    return faults, slew


def make(target, variables, log):
    """Runs a make target of the project with the given variables, and returns its status and output."""
    command = ["make", "--no-print-directory", target] + [f"{name}={value}" for name, value in variables.items()]
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=1800)
    except subprocess.TimeoutExpired:
        raise CheckError(f"make {target} timed out, see {os.path.relpath(log, ROOT)}")
    with open(log, "w") as f:
        f.write(" ".join(command) + "\n" + result.stdout)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True, help="the report of make check-clock-tree")
    parser.add_argument("--corner", nargs="+", default=["slow", "typical", "fast"],
                        help="the corners whose rows the report must hold, each of which is left out once")
    parser.add_argument("--mode", nargs="+", required=True, metavar="NAME=SDC", help="its modes, functional first")
    parser.add_argument("--clock", nargs="+", default=["clk_dsp", "clk_lnk", "clk_egr"])
    parser.add_argument("--judged", default="typical", help="the corner whose rows are held to a doctored limit")
    parser.add_argument("--limit", type=float, default=40.0, help="ps, the doctored clock-path slew limit")
    args = parser.parse_args()

    folder = build_dir("clock_tree_corners")
    faults = []
    try:
        if any("=" not in item for item in args.mode):
            raise CheckError("a mode is not NAME=SDC")
        modes = dict(item.split("=", 1) for item in args.mode)

        # 1. the report of the check as make signoff runs it
        found, slew = read_report(os.path.join(ROOT, args.report), args.corner, list(modes), args.clock)
        faults += found
        for corner in args.corner:
            for mode in modes:
                row = slew.get((mode, corner))
                if row:
                    print(f"report: {mode:<6} {corner:<7} {row['pins']:>6} pins, highest {row['slew']} ps, "
                          f"{row['over']} over")

        # 2. each corner left out in turn
        for corner in args.corner:
            left = [other for other in args.corner if other != corner]
            if not left:
                raise CheckError("one corner only: none can be left out")
            code, text = make("check-clock-tree", {"CLOCK_TREE_CORNERS": " ".join(left),
                                                   "CLOCK_TREE_NAME": "clock_tree_corners_unread"},
                              os.path.join(folder, f"unread_{corner}.log"))
            named = f"the run holds parasitics for corners left unread: {corner}" in text
            verdict = "clock tree check: FAIL" in text
            print(f"without {corner}: exit {code}, "
                  f"{'names the unread corner' if named else 'does not name the unread corner'}")
            if code == 0 or not verdict or not named:
                faults.append(f"the check read {' '.join(left)} only and did not fail on the unread {corner} corner")

        # 3. the judged corner's rows alone, held to a doctored limit
        doctored = []
        for mode, sdc in modes.items():
            with open(os.path.join(ROOT, sdc)) as f:
                text, count = SDC_LIMIT.subn(rf"\g<1>{args.limit:g}\g<2>", f.read())
            if not count:
                raise CheckError(f"{sdc} sets no clock-path slew limit to doctor")
            path = os.path.join(folder, f"{mode}.sdc")
            with open(path, "w") as f:
                f.write(text)
            doctored.append(f"{mode}={path}")
        report = os.path.join(ROOT, "build", "checks", "clock_tree_corners_judged", "report.txt")
        if os.path.exists(report):
            os.remove(report)
        code, text = make("check-clock-tree", {
            "CLOCK_TREE_CORNERS": args.judged,
            "CLOCK_TREE_MODES": " ".join(doctored),
            "CLOCK_TREE_NAME": "clock_tree_corners_judged",
            "CLOCK_TREE_PARASITICS": "$(call CHECK_TOP_SPEF,%s) $(call CHECK_PORT_SPEF,%s)" % (args.judged, args.judged),
        }, os.path.join(folder, "judged.log"))
        found, judged = read_report(report, [args.judged], list(modes), args.clock)
        faults += [f"at {args.limit:g} ps: {fault}" for fault in found]
        for mode in modes:
            row = judged.get((mode, args.judged))
            over = int(row["over"]) if row else 0
            failed = re.search(rf"^\s+{re.escape(mode)} {args.judged}: clock slew .* over {args.limit:g}$", text,
                               re.MULTILINE)
            print(f"at {args.limit:g} ps: {mode} {args.judged}: {over} pins over, "
                  f"{'failed' if failed else 'not failed'} on them")
            if not over or not failed:
                faults.append(f"the {mode} rows at {args.judged} are not held to a limit of {args.limit:g} ps")
        if code == 0:
            faults.append(f"the check passed with clock-path slew over {args.limit:g} ps at {args.judged}")
    except (CheckError, OSError, ValueError) as error:
        print(f"clock tree corners check: FAIL, {error}")
        return 1

    for fault in faults:
        print(f"  {fault}")
    if faults:
        print(f"clock tree corners check: FAIL, {len(faults)} errors")
        return 1
    print("clock tree corners check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
