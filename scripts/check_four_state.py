#!/usr/bin/env python3
import argparse
import os
import re
import sys

from simulation import CheckError, build_dir, cell_models, model_options, reported_errors, rtl_sources, simulate

CHECKS = {
    "reset": {"bench": "tests/checks/reset_x_tb.sv", "top": "reset_x_tb", "pass": "RESET X CHECK PASS",
              "shown": ("div_sync pulsed", "resets released", "control outputs watched")},
    "div-sync": {"bench": "tests/checks/div_sync_tb.sv", "top": "div_sync_tb", "pass": "DIV SYNC CHECK PASS",
                 "shown": ("before div_sync", "power-up", "in phase", "out of phase", "divided clocks checked")},
    "scan-mode": {"bench": "tests/checks/scan_mode_tb.sv", "top": "scan_mode_tb", "pass": "SCAN MODE CHECK PASS",
                  "shown": ("resets released", "functional mode", "scan mode")},
}


def judge(check, text, code):
    failures = []
    notes = []

    # the design's own assertions count from the end of the reset in the reset and scan mode checks,
    # and not at all in the divider check, which holds the resets for most of its run
    release_ps = None
    release = re.search(r"resets released at ([0-9.]+) ns", text)
    if check in ("reset", "scan-mode"):
        if release:
            release_ps = float(release.group(1)) * 1000.0
        else:
            failures.append("the bench never released the resets")

    bench = os.path.basename(CHECKS[check]["bench"])
    for message, time_ps in reported_errors(text):
        if time_ps is None or bench in message:
            failures.append(message)
        elif release_ps is not None and time_ps >= release_ps:
            failures.append(f"{message} at {time_ps} ps")
        else:
            notes.append(f"{message} at {time_ps} ps")

    if CHECKS[check]["pass"] not in text.splitlines():
        failures.append("no pass line from the bench")
    if code != 0 and not notes and not failures:
        failures.append(f"the simulator ended with {code}")
    return failures, notes


def main():
    parser = argparse.ArgumentParser(description="four-state simulations of sbc_top's RTL")
    parser.add_argument("check", choices=sorted(CHECKS))
    parser.add_argument("--replace", action="append", default=[], metavar="SOURCE=FILE",
                        help="simulate FILE in place of the design source SOURCE")
    parser.add_argument("--plusarg", action="append", default=[], help="passed to the bench, without the +")
    parser.add_argument("--name", help="build folder under build/checks")
    args = parser.parse_args()

    check = CHECKS[args.check]
    log = os.path.join(build_dir(args.name or args.check), "sim.log")
    try:
        sources = rtl_sources("sbc_top", args.replace) + [check["bench"]]
        options = model_options(cell_models()) + [f"+{item}" for item in args.plusarg]
        code, text = simulate(log, check["top"], sources, options)
    except CheckError as error:
        print(f"{args.check} check: FAIL, {error}")
        return 1

    failures, notes = judge(args.check, text, code)
    for line in text.splitlines():
        if line.startswith(check["shown"]):
            print(line)
    if notes:
        print(f"note: {len(notes)} design assertion errors while the resets were asserted, first: {notes[0]}")
    if failures:
        for failure in failures[:20]:
            print(f"  {failure}")
        print(f"{args.check} check: FAIL, {len(failures)} errors, see {os.path.relpath(log)}")
        return 1
    print(f"{args.check} check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
