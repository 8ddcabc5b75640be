#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

from simulation import FLOW_HOME, ROOT, TOOLS, CheckError, run_tool

PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
TIMING_KEYS = {"sbc_port": "port_timing", "sbc_top": "top_timing"}
DRC_LINE = re.compile(r"^(violation type:|\s+srcs:|\s+bbox\s*=|\s+comment:)")
LIBRARY_LINE = re.compile(r"^read_liberty -corner (\S+) (\S+)$", re.MULTILINE)
SHOWN = 10


def pending_keys(path):
    if not os.path.exists(path):
        raise CheckError(f"no pending file {path}")
    with open(path) as f:
        return {line.split()[0] for line in f if line.strip()}


def newer(path, than):
    return os.path.getmtime(path) >= os.path.getmtime(than)


def last_stage(results, logs):
    """The flow's last routed database, with its constraints, parasitics and the log that lists its libraries."""
    routed = os.path.join(results, "5_route.odb")
    final = os.path.join(results, "6_final.odb")
    if not os.path.exists(routed):
        raise CheckError(f"no routed database {routed}")
    if os.path.exists(final) and newer(final, routed):
        stage = {"name": "final", "db": final, "sdc": os.path.join(results, "6_final.sdc"),
                 "spef": os.path.join(results, "6_final.spef"), "log": os.path.join(logs, "6_report.log")}
    else:
        stage = {"name": "route", "db": routed, "sdc": os.path.join(results, "5_route.sdc"), "spef": "",
                 "log": os.path.join(logs, "5_2_route.log")}
    for key in ("sdc", "spef", "log"):
        if stage[key] and not os.path.exists(stage[key]):
            raise CheckError(f"the {stage['name']} stage left no {stage[key]}")
    return stage


def stage_libraries(log):
    with open(log, errors="replace") as f:
        pairs = LIBRARY_LINE.findall(f.read())
    if not pairs:
        raise CheckError(f"{log} lists no library by corner")
    corners = []
    for corner, _ in pairs:
        if corner not in corners:
            corners.append(corner)
    return corners, pairs


def router_markers(report, stage_input):
    """Markers in the detailed router's report, which must have been written by the last routing."""
    if not os.path.exists(report):
        raise CheckError(f"no router report {report}")
    if os.path.exists(stage_input) and not newer(report, stage_input):
        raise CheckError(f"{report} is older than the routing's input {stage_input}")
    markers = []
    with open(report, errors="replace") as f:
        for number, line in enumerate(f, 1):
            if not line.strip():
                continue
            if not DRC_LINE.match(line):
                raise CheckError(f"{report}:{number}: unparsed line: {line.strip()[:80]}")
            if line.startswith("violation type:"):
                markers.append(line.split(":", 1)[1].strip())
    return markers


def warning_pattern():
    with open(os.path.join(TOOLS, "sdc_warnings.txt")) as f:
        patterns = [line.strip() for line in f if line.strip()]
    if not patterns:
        raise CheckError("no pattern for constraint warnings in tools/sdc_warnings.txt")
    return re.compile("|".join(patterns))


def constraint_warnings(logs, pattern):
    names = sorted(name for name in os.listdir(logs) if name.endswith(".log")) if os.path.isdir(logs) else []
    if not names:
        raise CheckError(f"no flow logs in {logs}")
    found = []
    for name in names:
        with open(os.path.join(logs, name), errors="replace") as f:
            for line in f:
                if pattern.search(line):
                    found.append(f"{name}: {line.strip()}")
    return names, found


def session(folder, stage, corners, libraries):
    out = os.path.join(folder, "flow_check.csv")
    log = os.path.join(folder, "flow_check.log")
    for name in os.listdir(folder):
        if name.startswith("flow_check"):
            os.remove(os.path.join(folder, name))
    environment = {
        "FC_OUT": out,
        "FC_CORNERS": " ".join(corners),
        "FC_LIBS": " ".join(f"{corner} {path}" for corner, path in libraries),
        "FC_DB": stage["db"],
        "FC_SDC": stage["sdc"],
        "FC_SPEF": stage["spef"],
        "FC_SPEF_OUT": os.path.join(folder, "flow_check.spef"),
        "FC_RC": os.path.join(PLATFORM, "setRC.tcl"),
        "FC_RCX": os.path.join(PLATFORM, "rcx_patterns.rules"),
        "FC_SETUP_RPT": os.path.join(folder, "flow_check_setup.rpt"),
        "FC_PLACEMENT_RPT": os.path.join(folder, "flow_check_placement.rpt"),
        "FC_ELECTRICAL_RPT": os.path.join(folder, "flow_check_electrical.rpt"),
    }
    code, text = run_tool("layout_session", [log, os.path.join(ROOT, "scripts", "flow_check.tcl")], log,
                          timeout=1800, environment=environment)
    if code != 0 or not os.path.exists(out):
        tail = " | ".join(text.splitlines()[-3:])
        raise CheckError(f"the session ended with {code}: {tail}")
    with open(out) as f:
        rows = [line.rstrip("\n").split(",") for line in f]
    if not rows or rows[-1] != ["done"]:
        raise CheckError(f"the session wrote no complete table, see {os.path.relpath(log, ROOT)}")
    return rows, text


def placement_faults(report):
    """Faults in the placement checker's report, by category and instance."""
    try:
        with open(report) as f:
            categories = next(iter(json.load(f).values()))["category"]
        faults = []
        for category, content in categories.items():
            for violation in content["violations"]:
                names = " ".join(source["name"] for source in violation["sources"])
                faults.append(f"{category.replace('_', ' ').lower()}: {names}")
        return faults
    except (OSError, ValueError, KeyError, StopIteration, TypeError, AttributeError) as error:
        raise CheckError(f"unread placement report {report}: {error}")


def main():
    parser = argparse.ArgumentParser(description="faults of a level's routed layout that CI must not pass")
    parser.add_argument("build", help="the level's build folder, such as build/sbc_port")
    parser.add_argument("--level", help="the design's name, by default the folder's")
    parser.add_argument("--pending", default=os.path.join(ROOT, "signoff", "pending"))
    parser.add_argument("--timing-key", help="the pending key that may excuse negative slack")
    args = parser.parse_args()

    level = args.level or os.path.basename(os.path.normpath(args.build))
    timing_key = args.timing_key or TIMING_KEYS.get(level)
    base = os.path.join("asap7", level, "base")
    results = os.path.join(args.build, "results", base)
    reports = os.path.join(args.build, "reports", base)
    logs = os.path.join(args.build, "logs", base)
    folder = os.path.join(args.build, "flow_check")
    failures = []
    try:
        if not timing_key:
            raise CheckError(f"no pending key for the timing of {level}")
        pending = pending_keys(args.pending)
        stage = last_stage(results, logs)
        corners, libraries = stage_libraries(stage["log"])
        markers = router_markers(os.path.join(reports, "5_route_drc.rpt"), os.path.join(results, "5_1_grt.odb"))
        pattern = warning_pattern()
        log_names, warnings = constraint_warnings(logs, pattern)
        os.makedirs(folder, exist_ok=True)
        rows, session_text = session(os.path.abspath(folder), stage, corners, libraries)
    except (CheckError, OSError) as error:
        print(f"flow check: FAIL, {error}")
        return 1

    print(f"{level}: the {stage['name']} stage, {os.path.relpath(stage['db'], args.build)}, corners {' '.join(corners)}")

    # router markers
    print(f"router markers: {len(markers)}")
    for marker in sorted(set(markers)):
        failures.append(f"router marker: {marker} ({markers.count(marker)})")

    # constraints that match nothing, in the flow's logs and the session's
    session_warnings = [f"check session: {line.strip()}" for line in session_text.splitlines()
                        if pattern.search(line)]
    print(f"constraint warnings: {len(warnings) + len(session_warnings)} in {len(log_names)} flow logs and the session")
    for line in warnings + session_warnings:
        failures.append(f"constraint matches nothing: {line}")

    # session table
    table = {}
    for row in rows:
        table.setdefault(row[0], []).append(row[1:])
    for key in ("database", "macros", "supply_pins", "routed_nets", "electrical"):
        if key not in table:
            failures.append(f"the session reported no {key}")
    placement_report = os.path.join(folder, "flow_check_placement.rpt")
    if "placement" in table or os.path.exists(placement_report):
        try:
            table["placement"] = [[fault] for fault in placement_faults(placement_report)] or table.get("placement")
        except CheckError as error:
            failures.append(str(error))
    headings = table.get("unconstrained_heading", [])
    bounded = table.get("bounded", [])
    if headings and not table.get("unconstrained") and not bounded:
        failures += [f"constraint check: {item[0]}" for item in headings]
    if bounded:
        print(f"endpoints timed only by a max-delay bound: {len(bounded)}, such as {bounded[0][0]}")
    for kind, label in (("placement", "illegal placement"), ("macro", "illegal macro"),
                        ("supply", "unconnected supply pin"), ("unrouted", "unrouted net"),
                        ("unconstrained", "unconstrained endpoint")):
        items = table.get(kind, [])
        print(f"{label}s: {len(items)}")
        for item in items[:SHOWN]:
            failures.append(f"{label}: {' '.join(item)}")
        if len(items) > SHOWN:
            failures.append(f"{label}: {len(items) - SHOWN} more")
    if "macros" in table:
        print(f"macros: {table['macros'][0][0]}, supply pins: {table['supply_pins'][0][0]}, "
              f"routed nets: {table['routed_nets'][0][0]}")

    # slew, capacitance and fanout limits, with the violators as the session reported them
    electrical = {kind: int(count) for kind, count in table.get("electrical", [])}
    if set(electrical) != {"slew", "capacitance", "fanout"}:
        failures.append(f"the session reported the electrical limits as {sorted(electrical)}")
    print("limit violations: " + ", ".join(f"{kind} {count}" for kind, count in sorted(electrical.items())))
    if any(electrical.values()):
        report = os.path.join(folder, "flow_check_electrical.rpt")
        with open(report) as f:
            violated = [line.strip() for line in f if "VIOLATED" in line]
        if not violated:
            failures.append(f"limits violated, with no violator in {os.path.relpath(report, ROOT)}")
        for line in violated[:SHOWN]:
            failures.append(f"limit violated: {' '.join(line.split())}")
        if len(violated) > SHOWN:
            failures.append(f"limit violated: {len(violated) - SHOWN} more, see {os.path.relpath(report, ROOT)}")

    # worst slack at each corner
    print(f"{'check':<6} {'corner':<7} {'slack ps':>9}  path group and endpoint")
    negative = []
    for delay, corner, *rest in table.get("slack", []):
        check = "setup" if delay == "max" else "hold"
        if rest == ["none"]:
            failures.append(f"no {check} path timed at the {corner} corner")
            continue
        slack, group, endpoint = float(rest[0]), rest[1], ",".join(rest[2:])
        print(f"{check:<6} {corner:<7} {slack:>9.1f}  {group} {endpoint}")
        if slack < 0:
            negative.append(f"{check} {slack:.1f} ps at {corner} ({group})")
    if {(delay, corner) for delay, corner, *_ in table.get("slack", [])} != \
            {(delay, corner) for delay in ("max", "min") for corner in corners}:
        failures.append("the session did not report setup and hold at every corner")
    excused = bool(negative) and timing_key in pending
    if excused:
        print(f"negative slack, listed in signoff/pending under {timing_key}: {', '.join(negative)}")
    else:
        failures += [f"negative slack: {item}" for item in negative]

    for failure in failures:
        print(f"  {failure}")
    if failures:
        print(f"flow check: FAIL, {len(failures)} errors")
        return 1
    if excused:
        print(f"flow check: FAIL-pending, {timing_key}")
        return 0
    print("flow check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
