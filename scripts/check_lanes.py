#!/usr/bin/env python3
import argparse
import os
import re
import sys

from simulation import (CheckError, FLOW_HOME, MACRO_MODELS, build_dir, cell_models, design_files, model_options,
                        run_tool)

ACCEPTED = (2, 4)
REFUSED = (3, 5)
LEVELS = ("sbc_port", "sbc_top")
REFUSAL = re.compile(r"lanes\w*[ _]must[ _]be[ _]2[ _]or[ _]4", re.IGNORECASE)
ERROR = re.compile(r"^\s*(ERROR|FATAL)\b|:\d+: (error|fatal):", re.IGNORECASE)

LIB_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
LIBS = ["asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib", "asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
        "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz", "fakeram_256x64.lib", "fakeram_256x128.lib"]


def sources(level, replacements):
    files = design_files(level)
    for item in replacements:
        original, _, substitute = item.partition("=")
        if original in files:
            files[files.index(original)] = substitute
    return files


def main():
    parser = argparse.ArgumentParser(description="LANES 2 and 4 elaborate, 3 and 5 are refused")
    parser.add_argument("--replace", action="append", default=[], metavar="SOURCE=FILE",
                        help="elaborate FILE in place of the design source SOURCE")
    parser.add_argument("--name", default="lanes")
    args = parser.parse_args()

    folder = build_dir(args.name)
    libs = [os.path.join(LIB_DIR, name) for name in LIBS]
    try:
        missing = [path for path in libs if not os.path.exists(path)]
        if missing:
            raise CheckError(f"libraries missing: {' '.join(missing)}")
        for item in args.replace:
            if not os.path.exists(item.partition("=")[2]):
                raise CheckError(f"replacement {item} names no file")
        simulator_models = model_options(cell_models()) + MACRO_MODELS
    except CheckError as error:
        print(f"lanes check: FAIL, {error}")
        return 1

    failures = 0
    print(f"{'stage':<10} {'level':<9} {'LANES':>5}  {'expected':<10} result")
    for stage in ("simulator", "synthesis"):
        for level in LEVELS:
            for lanes in sorted(ACCEPTED + REFUSED):
                log = os.path.join(folder, f"{stage}_{level}_{lanes}.log")
                arguments = [stage, log, level, f"+define+SBC_LANES={lanes}"]
                if stage == "simulator":
                    arguments += simulator_models
                arguments += sources(level, args.replace)
                try:
                    code, text = run_tool("elaborate", arguments, log, timeout=300,
                                          environment={"ELAB_LIBS": " ".join(libs)})
                except CheckError as error:
                    code, text = None, str(error)
                errors = [line for line in text.splitlines() if ERROR.search(line)]
                refused = code not in (0, None) and any(REFUSAL.search(line) for line in errors)

                if code is None:
                    result = f"no answer: {text}"
                elif lanes in ACCEPTED:
                    result = "elaborated" if code == 0 and not errors else f"refused: {(errors or [code])[0]}"
                elif refused:
                    result = "refused"
                elif code == 0:
                    result = "elaborated"
                else:
                    result = f"failed for another reason: {(errors or [code])[0]}"
                expected = "elaborated" if lanes in ACCEPTED else "refused"
                if result != expected:
                    failures += 1
                    result += "  <- wrong"
                print(f"{stage:<10} {level:<9} {lanes:>5}  {expected:<10} {result}")

    if failures:
        print(f"lanes check: FAIL, {failures} wrong, logs in {os.path.relpath(folder)}")
        return 1
    print("lanes check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
