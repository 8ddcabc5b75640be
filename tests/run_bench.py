#!/usr/bin/env python3
"""Regenerates the cases, builds the top-level testbench in Verilator and runs every case."""

import argparse
import glob
import json
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELL_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v"]


def bench_runs():
    """The runs that design.json lists, by test name, each with its plusargs."""
    with open(os.path.join(ROOT, "designs", "sbc_top.json")) as f:
        entries = json.load(f)["bench"]["plusargs"]
    runs = {}
    for entry in entries:
        plusargs = entry.split()
        name = next(arg[len("+test="):] for arg in plusargs if arg.startswith("+test="))
        runs[name] = plusargs
    return runs


def design_files():
    path = os.path.join(ROOT, "designs", "sbc_top.json")
    if os.path.exists(path):
        with open(path) as f:
            design = json.load(f)
        models = sorted(glob.glob(os.path.join(ROOT, "tb", "models", "*.sv")))
        return design["files"] + [os.path.relpath(m, ROOT) for m in models], design.get("inc") or [], \
            design["bench"]["files"]
    files = sorted(glob.glob("rtl/common/*_pkg.sv")) + sorted(glob.glob("rtl/common/*.sv"))
    files += sorted(glob.glob("rtl/port/*.sv")) + sorted(glob.glob("rtl/top/*.sv"))
    files += sorted(glob.glob("tb/models/*.sv"))
    return list(dict.fromkeys(files)), [], ["tb/sbc_tb_pkg.sv", "tb/sbc_top_tb.sv"]


def build(lanes, threads):
    rtl, include, bench = design_files()
    cells = [os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell", name)
             for name in CELL_MODELS]
    out = os.path.join(ROOT, "build", "bench", f"obj_lanes{lanes}")
    os.makedirs(out, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", "sbc_top_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-SPECIFYIGN",
               "--timescale", "1ns/1ps", "--Mdir", out, "-o", "sbc_top_tb"]
    if lanes != 4:
        command.append(f"+define+SBC_LANES={lanes}")
    command += [f"-I{path}" for path in include]
    for cell in cells:
        command += ["-v", cell]
    command += rtl + bench
    started = time.time()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout[-4000:] + result.stderr[-8000:])
        raise SystemExit(f"build for LANES = {lanes} failed")
    print(f"built LANES = {lanes} in {time.time() - started:.0f} s")
    return os.path.join(out, "sbc_top_tb")


def run(binary, plusargs):
    started = time.time()
    # the seed that the sign-off run gives, so that a random start is the same in both
    result = subprocess.run([binary, "+verilator+seed+1"] + plusargs + ["+period_ns=0.7407"], cwd=ROOT,
                            capture_output=True, text=True)
    seconds = time.time() - started
    # the simulator's own closing report follows the bench's last line
    lines = [line for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    passed = result.returncode == 0 and lines and lines[-1].strip() == "BENCH PASS" and \
        not any("BENCH FAIL" in line for line in lines)
    figures = [line for line in lines if line.startswith("FIGURE")]
    return passed, seconds, lines, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, nargs="*", default=[4, 2])
    parser.add_argument("--runs", nargs="*")
    parser.add_argument("--no-generate", action="store_true")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--verbose", action="store_true")
    parser.add_argument("--show", nargs="*", default=[], metavar="PREFIX",
                        help="print the bench's lines that start with PREFIX, such as reset or start")
    args = parser.parse_args()
    if not args.no_generate:
        subprocess.run([sys.executable, "model/gen_cases.py"], cwd=ROOT, check=True)
    runs = bench_runs()
    unknown = [name for name in args.runs or [] if name not in runs]
    if unknown:
        raise SystemExit(f"no bench run {' '.join(unknown)} in designs/sbc_top.json")
    failed = []
    for lanes in args.lanes:
        binary = build(lanes, args.threads)
        total = 0.0
        for name in args.runs or runs:
            passed, seconds, lines, figures = run(binary, runs[name])
            total += seconds
            print(f"LANES = {lanes} {name:10s} {'pass' if passed else 'FAIL'} {seconds:6.1f} s {' '.join(figures)}")
            if not passed:
                failed.append(f"lanes{lanes}:{name}")
            for line in lines:
                if args.show and line.startswith(tuple(args.show)):
                    print("    " + line)
            if not passed or args.verbose:
                print("\n".join("    " + line for line in lines[-25:]))
        print(f"LANES = {lanes}: all runs {total:.1f} s")
    if failed:
        print("failed: " + " ".join(failed))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
