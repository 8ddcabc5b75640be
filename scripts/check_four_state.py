#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time

from check_scan import kit_flavours, without_stubs
from simulation import (MACRO_MODELS, ROOT, CheckError, build_dir, cell_models, model_options, reported_errors,
                        rtl_sources, simulate)

TOP_BENCH = ["tb/sbc_tb_pkg.sv", "tb/sbc_top_tb.sv"]
# bound into every sbc_port and into the register port of an RTL run, so they have no place in a netlist run
BOUND_CHECKS = ["tests/checks/lnk_reset_check.sv", "tests/checks/cfg_hold_check.sv", "tests/checks/reset_hold_check.sv"]
TOP_SHOWN = ("start state", "reset ", "run ", "block ", "resets released", "port 0 receiver", "register port held")
# terms of the kept registers, as reset_hold_check names them, and the raw reset of each
HOLD_TERMS = {"credit_taken": "rst_dsp_n", "last_slot_hold": "rst_dsp_n", "last_slot_clear": "rst_lnk_n",
              "counter_hold": "rst_dsp_n", "counter_clear": "rst_lnk_n", "reader_hold": "rst_egr_n",
              "read_hold": "rst_egr_n"}
ALONE_ORDERS = ["dlec", "lecd", "ecdl", "cdle"]


def shift_restart_run(lanes, first_shift, second_shift, sync_delay, stop_cycle, restart_phase):
    """One run of the shift-restart bench, named by its lane count and stop cycle."""
    return ("x", [f"+define+SBC_LANES={lanes}", f"+test=lanes{lanes}_stop{stop_cycle}", f"+lanes={lanes}",
                  f"+first_shift={first_shift}", f"+second_shift={second_shift}", f"+sync_delay={sync_delay}",
                  f"+stop_cycle={stop_cycle}", f"+restart_phase={restart_phase}", f"+scan_seed={first_shift}"])

CHECKS = {
    "reset": {"bench": "tests/checks/reset_x_tb.sv", "top": "reset_x_tb", "pass": "RESET X CHECK PASS",
              "shown": ("div_sync pulsed", "resets released", "control outputs watched"), "starts": ["x"]},
    "div-sync": {"bench": "tests/checks/div_sync_tb.sv", "top": "div_sync_tb", "pass": "DIV SYNC CHECK PASS",
                 "shown": ("before div_sync", "power-up", "in phase", "out of phase", "held", "shift exit",
                           "divided clocks checked"),
                 "brief": ("before div_sync", "power-up", "divided clocks checked"),
                 "starts": ["x", "random:1:0", "random:2:1", "random:3:2", "random:4:3"]},
    "scan-mode": {"bench": "tests/checks/scan_mode_tb.sv", "top": "scan_mode_tb", "pass": "SCAN MODE CHECK PASS",
                  "shown": ("resets released", "functional mode", "scan mode", "scan outputs judged"),
                  "starts": ["x"]},

    # a block leaving the egress, clk_dsp stopped in one clk_dsp cycle of clk_egr, two shifts around a
    # capture, then clk_dsp started again with every reset asserted and a whole block sent. the design's
    # assertions count from the power-up release, so they are judged after the restart too
    "shift-restart": {"bench": ["tb/sbc_tb_pkg.sv", "tests/checks/shift_restart_tb.sv"], "top": "shift_restart_tb",
                      "pass": "SHIFT RESTART CHECK PASS",
                      "shown": ("run ", "resets released", "traffic from", "block with", "clocks stopped", "shift of",
                                "scan mode", "restart", "egress:", "checked with"),
                      "brief": ("run ", "clocks stopped", "shift of", "restart", "egress:", "checked with"),
                      "runs": [shift_restart_run(*values) for values in [
                          # lanes, first and second shift, div_sync delay, stop cycle, first clk_dsp edge
                          (4, 50, 650, 4, 0, 0.5),
                          (4, 333, 97, 34, 1, 0.1),
                          (4, 650, 50, 17, 2, 0.9),
                          (4, 128, 401, 9, 3, 0.3),
                          (2, 50, 650, 34, 0, 0.7),
                          (2, 512, 263, 4, 1, 0.2),
                          (2, 201, 202, 23, 2, 0.5),
                          (2, 650, 649, 12, 3, 0.95)]]},

    # the top-level testbench, each reset alone from an unknown and from random start states, every
    # reset first in one of the orders
    "reset-alone": {"bench": TOP_BENCH, "bound": BOUND_CHECKS, "top": "sbc_top_tb", "pass": "BENCH PASS",
                    "shown": TOP_SHOWN, "fast": True,
                    "runs": [("x", ["+test=alone", f"+resets_alone={order}"]) for order in ALONE_ORDERS]
                          + [(f"random:{seed}", ["+test=alone", f"+resets_alone={order}", "+start=random"])
                             for seed, order in enumerate(ALONE_ORDERS, 1)],
                    # raw resets that each run must assert between edges of the kept registers' clocks
                    "between_edges": {"alone": ["rst_dsp_n", "rst_lnk_n", "rst_egr_n"]}},

    # the same testbench, with rst_egr_n, rst_dsp_n and rst_lnk_n released in each clk_dsp cycle of
    # the slower clock while blocks and packets move
    "reset-traffic": {"bench": TOP_BENCH, "bound": BOUND_CHECKS, "top": "sbc_top_tb", "pass": "BENCH PASS",
                      "shown": TOP_SHOWN,
                      "runs": [("x", ["+test=egr_phases"]), ("x", ["+test=dsp_phases"]),
                               ("x", ["+test=lnk_phases"]), ("x", ["+test=lnk_window"])],
                      "cover": {"egr_phases": [("rst_egr_n", 4, "egress beat")],
                                "dsp_phases": [("rst_dsp_n", 4, "packets in flight"), ("rst_dsp_n", 4, "egress beat")],
                                "lnk_phases": [("rst_lnk_n", 2, "packets in flight")],
                                "lnk_window": [("rst_lnk_n", 2, "packets in flight")]},
                      # port 0's receiver must leave two resets during which rel_slot changed
                      "held_slot_changes": {"lnk_window": 2},
                      "between_edges": {"egr_phases": ["rst_egr_n"], "dsp_phases": ["rst_dsp_n"],
                                        "lnk_phases": ["rst_lnk_n"], "lnk_window": ["rst_lnk_n"]}},
}

# registers of the egress unit whose clock pins stand for its clk_dsp and egr_clk in a flat netlist
EGRESS_PROBES = {"EGR_DSP_PIN": r"u_egr_axis\.fifo_write\[0\]\$", "EGR_CLK_PIN": r"u_egr_axis\.egress_valid\$"}


def judge(check, text, code, netlist=False):
    failures = []
    notes = []

    # the design's own assertions count from the end of the reset, or of the last reset alone, and not
    # at all in the divider check, which holds the resets for most of its run
    release_ps = None
    release = re.search(r"resets released at ([0-9.]+) ns", text)
    if check != "div-sync":
        if release:
            release_ps = float(release.group(1)) * 1000.0
        else:
            failures.append("the bench never released the resets")

    benches = [os.path.basename(path) for path in bench_files(check)]
    for message, time_ps in reported_errors(text):
        if time_ps is None or any(bench in message for bench in benches):
            failures.append(message)
        elif release_ps is not None and time_ps >= release_ps:
            failures.append(f"{message} at {time_ps} ps")
        else:
            notes.append(f"{message} at {time_ps} ps")

    if CHECKS[check]["pass"] not in text.splitlines():
        failures.append("no pass line from the bench")
    # the RTL's scan outputs must have been judged, since a tie-off that is lost shows nowhere else
    if check == "scan-mode" and not netlist and not re.search(r"^scan outputs judged at 5 points", text, re.MULTILINE):
        failures.append("no judgement of the scan outputs from the bench")
    failures += uncovered(check, text, netlist)
    if code != 0 and not notes and not failures:
        failures.append(f"the simulator ended with {code}")
    return failures, notes


def bench_files(check, netlist=False):
    bench = CHECKS[check]["bench"]
    files = bench if isinstance(bench, list) else [bench]
    return files + ([] if netlist else CHECKS[check].get("bound", []))


def uncovered(check, text, netlist=False):
    """Reset releases that a run was written for and did not make, from the testbench's reset lines."""
    test = re.search(r"^run (\w+) with LANES", text, re.MULTILINE)
    wanted = CHECKS[check].get("cover", {}).get(test.group(1) if test else "", [])
    released = re.findall(r"^reset (\w+) for [0-9.]+ ns from [0-9.]+ ns, released in clk_dsp cycle (\d) of clk_egr(.*)$",
                          text, re.MULTILINE)
    missing = []
    for name, cycles, state in wanted:
        seen = {int(cycle) % cycles for reset, cycle, rest in released if reset == name and state in rest}
        for cycle in sorted(set(range(cycles)) - seen):
            missing.append(f"no {name} released in clk_dsp cycle {cycle} of its {cycles} with {state}")

    # the register port's check must have seen captures, or it proved nothing
    if not netlist and "tests/checks/cfg_hold_check.sv" in CHECKS[check].get("bound", []):
        counted = re.search(r"^register port held words checked at (\d+) captures", text, re.MULTILINE)
        if not counted or int(counted.group(1)) == 0:
            missing.append("no capture of the register port's held words was checked")

    # the hold terms prove nothing unless the raw reset fell between edges of their clock
    if not netlist and "tests/checks/reset_hold_check.sv" in CHECKS[check].get("bound", []):
        falls = {name: int(count) for name, count in
                 re.findall(r"^reset hold (\w+): \d+ changes judged, \w+ asserted (\d+) times between", text,
                            re.MULTILINE)}
        wanted = CHECKS[check].get("between_edges", {}).get(test.group(1) if test else "", [])
        for name, reset in HOLD_TERMS.items():
            if name not in falls:
                missing.append(f"no summary of the reset hold term {name}")
            elif reset in wanted and falls[name] == 0:
                missing.append(f"{reset} never asserted between the edges that judge {name}")

    needed = CHECKS[check].get("held_slot_changes", {}).get(test.group(1) if test else "", 0)
    changed = re.findall(r"^port 0 receiver out of reset at .*, rel_slot changed ([1-9]\d*) times", text, re.MULTILINE)
    if len(changed) < needed:
        missing.append(f"{len(changed)} of the {needed} link resets wanted with a change of rel_slot during them")
    return missing


def start_options(start):
    """Plusargs and environment of a start: "x" for unknown, or "random:SEED" with an optional ":OFFSET"."""
    if start == "x":
        return "four-state", [], {}
    match = re.fullmatch(r"random:(\d+)(?::([0-3]))?", start)
    if not match:
        raise CheckError(f"start {start} is neither x nor random:SEED[:OFFSET]")
    seed, offset = match.groups()
    environment = {"SIM_RANDOM_START": seed, "SIM_RANDOM_MODULE": "sbc_top"}
    return f"random {seed}", [f"+power_up_offset={offset}"] if offset else [], environment


def netlist_sources(netlists, folder):
    """The netlists, the cell and macro models, and an include file of the egress unit's probes."""
    with open(netlists[0], errors="replace") as f:
        top_text = f.read()
    lines = []
    for name, pattern in EGRESS_PROBES.items():
        match = re.search(rf"^\s*\S+\s+\\({pattern}\S*)\s*\(\s*\.CLK\b", top_text, re.MULTILINE)
        if not match:
            raise CheckError(f"no register {pattern} with a CLK pin in {netlists[0]}")
        lines.append(f"`define {name} dut.\\{match.group(1)} .CLK")
    with open(os.path.join(folder, "div_sync_probes.svh"), "w") as f:
        f.write("\n".join(lines) + "\n")

    masters = set()
    for path in netlists:
        with open(path, errors="replace") as f:
            masters.update(re.findall(r"^\s*(\w+_ASAP7_75t_[A-Z]+)\s", f.read(), re.MULTILINE))
    models = kit_flavours(masters, folder) + [os.path.join(ROOT, path) for path in MACRO_MODELS]
    options = model_options(models) + [f"+incdir+{folder}", "+define+NETLIST_PROBES"]
    return without_stubs(netlists, folder), options


def main():
    parser = argparse.ArgumentParser(description="four-state simulations of sbc_top")
    parser.add_argument("check", choices=sorted(CHECKS))
    parser.add_argument("--replace", action="append", default=[], metavar="SOURCE=FILE",
                        help="simulate FILE in place of the design source SOURCE")
    parser.add_argument("--plusarg", action="append", default=[], help="passed to the bench, without the +")
    parser.add_argument("--name", help="build folder under build/checks")
    parser.add_argument("--netlist", action="append", default=[],
                        help="simulate the top's netlist, then its blocks', in place of the RTL")
    parser.add_argument("--start", action="append", default=[],
                        help="x for unknown registers, or random:SEED:OFFSET for a random two-state start of "
                             "sbc_top with div_sync first pulsed OFFSET edges off the running phase")
    args = parser.parse_args()

    check = CHECKS[args.check]
    folder = build_dir(args.name or args.check)
    if args.start or "runs" not in check:
        runs = [(start, []) for start in args.start or check["starts"]]
    else:
        runs = check["runs"]
    starts = [start for start, _ in runs]
    failed = 0
    for number, (start, run_plusargs) in enumerate(runs):
        try:
            label, plusargs, environment = start_options(start)
            if environment and check.get("fast"):
                environment["SIM_TWO_STATE_FAST"] = "1"
            test = next((item[len("+test="):] for item in run_plusargs if item.startswith("+test=")), None)
            order = next((item.split("=")[1] for item in run_plusargs if item.startswith("+resets_alone=")), None)
            if test:
                label = f"{test} {label}" + (f" {order}" if order else "")
            if args.netlist:
                if args.replace:
                    raise CheckError("--replace applies to the RTL only")
                missing = [path for path in args.netlist if not os.path.exists(path)]
                if missing:
                    raise CheckError(f"no netlist {' '.join(missing)}")
                sources, options = netlist_sources(args.netlist, folder)
                timeout = 3600
            else:
                sources = rtl_sources("sbc_top", args.replace)
                options = model_options(cell_models())
                timeout = 600
            log = os.path.join(folder, f"sim_{label.replace(' ', '_')}.log")
            options += plusargs + run_plusargs + [f"+{item}" for item in args.plusarg]
            if check["top"] == "sbc_top_tb":
                options.append("+period_ns=0.7407")
            started = time.time()
            files = sources + bench_files(args.check, bool(args.netlist))
            code, text = simulate(log, check["top"], files, options, timeout=timeout, environment=environment)
            seconds = time.time() - started
        except (CheckError, OSError) as error:
            print(f"{args.check} check: FAIL, {error}")
            return 1

        failures, notes = judge(args.check, text, code, bool(args.netlist))
        if len(starts) > 1:
            print(f"{label} start ({seconds:.1f} s):")
        shown = check["shown"] if number == 0 else check.get("brief", check["shown"])
        for line in text.splitlines():
            if line.startswith(shown):
                print(f"  {line}" if len(starts) > 1 else line)
        if notes:
            print(f"note: {len(notes)} design assertion errors before the resets were released, first: {notes[0]}")
        if failures:
            for failure in failures[:20 if len(starts) == 1 else 6]:
                print(f"  {failure}")
            print(f"  {label} start: {len(failures)} errors, see {os.path.relpath(log)}")
            failed += 1

    if failed:
        print(f"{args.check} check: FAIL, {failed} of {len(starts)} starts")
        return 1
    print(f"{args.check} check: PASS" + (f", {len(starts)} starts" if len(starts) > 1 else ""))
    return 0

if __name__ == "__main__":
    sys.exit(main())
