import json
import os
import re
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOOLS = os.path.join(ROOT, "tools")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_MODEL_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell")
CELL_MODELS = ["asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_AO_RVT_TT_201020.v",
               "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v"]
MACRO_MODELS = ["tb/models/fakeram_256x64.sv", "tb/models/fakeram_256x128.sv"]


class CheckError(Exception):
    pass


def design_files(level):
    with open(os.path.join(ROOT, "designs", f"{level}.json")) as f:
        return json.load(f)["files"]


def cell_models():
    paths = [os.path.join(CELL_MODEL_DIR, name) for name in CELL_MODELS]
    missing = [path for path in paths if not os.path.exists(path)]
    if missing:
        raise CheckError(f"cell models missing: {' '.join(missing)}")
    return paths


def rtl_sources(level, replacements=()):
    files = design_files(level) + MACRO_MODELS
    for item in replacements:
        original, _, substitute = item.partition("=")
        if original not in files or not os.path.exists(os.path.join(ROOT, substitute)):
            raise CheckError(f"replacement {item} does not match a source and an existing file")
        files[files.index(original)] = substitute
    return files


def model_options(paths):
    options = []
    for path in paths:
        options += ["-v", path]
    return options


def run_tool(wrapper, arguments, log, timeout, environment=None):
    os.makedirs(os.path.dirname(log), exist_ok=True)
    command = [os.path.join(TOOLS, wrapper)] + arguments
    env = dict(os.environ)
    env.update(environment or {})
    try:
        result = subprocess.run(command, cwd=ROOT, timeout=timeout, env=env)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{wrapper} timed out after {timeout} s, see {log}")
    if not os.path.exists(log):
        raise CheckError(f"{wrapper} wrote no log {log}")
    with open(log, errors="replace") as f:
        return result.returncode, f.read()


def simulate(log, top, sources, options=(), timeout=600, environment=None):
    return run_tool("simulate", [log, top] + list(options) + list(sources), log, timeout, environment)


def reported_errors(text):
    """Error messages of a run with the time in ps at which each was raised, or None."""
    found = []
    lines = text.splitlines()
    for index, line in enumerate(lines):
        if not re.match(r"\s*(ERROR|FATAL|Error|Fatal)\b|.*:\d+: error:", line):
            continue
        time_ps = None
        if index + 1 < len(lines):
            match = re.match(r"\s*Time:\s*(\d+)", lines[index + 1])
            if match:
                time_ps = int(match.group(1))
        found.append((line.strip(), time_ps))
    return found


def build_dir(*parts):
    path = os.path.join(ROOT, "build", "checks", *parts)
    os.makedirs(path, exist_ok=True)
    return path
