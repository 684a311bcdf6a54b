#!/usr/bin/env python3
"""Check of the routed layout for CI: constraints, macros, supplies, routing and slack."""

import argparse
import fnmatch
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

SESSION_SCRIPT = Path(__file__).with_name("check_layout.tcl")
LAYOUT_ITEMS = ["macros", "supplies", "grid/{power}", "grid/{ground}", "routed", "spares", "pads", "extraction"]
# Items of each mode's timing sessions, one session a corner
MODE_ITEMS = {"SS": ["sdc/{mode}", "unconstrained/{mode}", "setup/{mode}/SS", "hold/{mode}/SS"],
              "FF": ["setup/{mode}/FF", "hold/{mode}/FF", "sram_hold/{mode}/FF"]}


class CheckError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", help="routed database")
    parser.add_argument("--flow-sdc", required=True, help="constraints of the flow")
    parser.add_argument("--mode", action="append", default=[], metavar="NAME=SDC",
                        help="a sign-off mode and its constraints")
    parser.add_argument("--signoff-mode", action="append", default=[], metavar="NAME=DESIGN:MODE",
                        help="the sign-off design and mode whose slack items list the slack of mode NAME "
                             "(default: --design and NAME)")
    parser.add_argument("--route-report", required=True, help="summary of the route stage")
    parser.add_argument("--drc-report", required=True, help="the router's violation report")
    parser.add_argument("--pending", required=True, help="list of open sign-off items")
    parser.add_argument("--design", default="eacc", help="design name of the sign-off keys")
    parser.add_argument("--tool", default=os.environ.get("LAYOUT_TOOL", ""),
                        help="command line of the layout tool (default: $LAYOUT_TOOL)")
    parser.add_argument("--macro", default="fakeregfile_128x64")
    parser.add_argument("--macro-clocks", default="rclk wclk")
    parser.add_argument("--pad-pattern", default="hold_macro_*")
    parser.add_argument("--spare-split", default="", metavar="AREA=REGION ...",
                        help="spare areas that share a region with another area")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    parser.add_argument("--out", default="build/checklayout")
    return parser.parse_args()


# Open items
# A row is KEY and its reason. Keys with a colon are sign-off's (NAME:CHECK or NAME:CHECK:ITEM, * allowed in
# NAME and ITEM); the others are the project's own.
def read_pending(path):
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        parts = text.split(None, 1)
        if len(parts) < 2:
            raise CheckError(f"{path} line {number} has no reason: {text}")
        rows.append((parts[0], parts[1].strip()))
    return rows


def key_matches(key, design, check, item):
    fields = key.split(":")
    if len(fields) == 1:
        return False
    if len(fields) > 3 or not fnmatch.fnmatchcase(design, fields[0]) or fields[1] != check:
        return False
    return len(fields) == 2 or fnmatch.fnmatchcase(item, fields[2])


def listed(rows, matches):
    """The first row whose key matches, as (key, reason), or None."""
    for key, reason in rows:
        if matches(key):
            return key, reason
    return None


# Router violations
# The route stage's summary and the router's report must give the same count.
def router_violations(route_report, drc_report):
    summary = Path(route_report)
    report = Path(drc_report)
    for path in (summary, report):
        if not path.is_file():
            raise CheckError(f"missing {path}")
    counts = re.findall(r"^router violations (\d+)$", summary.read_text(), re.MULTILINE)
    if len(counts) != 1:
        raise CheckError(f"no 'router violations' line in {summary}")
    entries = 0
    places = []
    for number, line in enumerate(report.read_text().splitlines(), 1):
        if line.startswith("violation type:"):
            entries += 1
            kind = line.split(":", 1)[1].strip()
        elif re.match(r"\s+srcs:", line):
            continue
        elif match := re.match(r"\s+bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)$", line):
            if len(places) < 3:
                places.append(f"{kind} on {match.group(5)} at {match.group(1)} {match.group(2)} um")
        elif line.strip():
            raise CheckError(f"{report} line {number} unparsed: {line.strip()}")
    if entries != int(counts[0]):
        raise CheckError(f"{summary} counts {counts[0]} violations, {report} holds {entries}")
    return entries, places


# Sessions of the layout tool
def run_session(tool, step, environment, out, timeout):
    results = out / f"{step}.tsv"
    log = out / f"{step}.log"
    results.unlink(missing_ok=True)
    env = dict(os.environ, CHECK_RESULTS=str(results), CHECK_OUT=str(out), **environment)
    command = shlex.split(tool) + [str(SESSION_SCRIPT)]
    try:
        with open(log, "w") as stream:
            code = subprocess.run(command, env=env, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout).returncode
        problem = None if code == 0 else f"session {step} exited {code}, see {log}"
    except subprocess.TimeoutExpired:
        problem = f"session {step} timed out after {timeout} s, see {log}"
    except OSError as error:
        problem = f"session {step} did not start: {error}"
    rows = {}
    if results.is_file():
        for line in results.read_text().splitlines():
            fields = line.split("\t")
            if len(fields) != 4:
                raise CheckError(f"{results}: unparsed line {line!r}")
            rows[fields[0]] = fields[1:]
    return rows, problem


def main():
    arguments = parse_arguments()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    table = []

    def add(item, status, value, detail):
        table.append([item, status, value, detail])

    try:
        if not arguments.tool:
            raise CheckError("no layout tool given (--tool or LAYOUT_TOOL)")
        modes = [("flow", arguments.flow_sdc, False)]
        for entry in arguments.mode:
            name, _, path = entry.partition("=")
            if not name or not path:
                raise CheckError(f"--mode {entry}: not NAME=SDC")
            modes.append((name, path, True))
        for path in [arguments.database, arguments.pending] + [path for _, path, _ in modes]:
            if not Path(path).is_file():
                raise CheckError(f"missing {path}")
        signoff_keys = {}
        for entry in arguments.signoff_mode:
            name, _, key = entry.partition("=")
            design, _, mode = key.partition(":")
            if name not in [mode_name for mode_name, _, signoff in modes if signoff] or not design or not mode:
                raise CheckError(f"--signoff-mode {entry}: not NAME=DESIGN:MODE for a mode given")
            signoff_keys[name] = (design, mode)
        pending = read_pending(arguments.pending)
    except CheckError as error:
        print(f"check_layout: ERROR, {error}")
        return 2

    common = {
        "CHECK_DB": arguments.database,
        "CHECK_MACRO": arguments.macro,
        "CHECK_MACRO_CLOCKS": arguments.macro_clocks,
        "CHECK_PAD_PATTERN": arguments.pad_pattern,
        "CHECK_SPARE_SPLIT": arguments.spare_split,
        "CHECK_POWER_NET": arguments.power,
        "CHECK_GROUND_NET": arguments.ground,
        "CHECK_SPEF": str(out / "layout.spef"),
    }
    (out / "layout.spef").unlink(missing_ok=True)

    # Layout session: macros, supplies, routing, extraction
    sessions = [("layout", {"CHECK_STEP": "layout"},
                 [item.format(power=arguments.power, ground=arguments.ground) for item in LAYOUT_ITEMS])]
    for name, path, _ in modes:
        for corner, items in MODE_ITEMS.items():
            sessions.append((f"{name}_{corner}",
                             {"CHECK_STEP": "timing", "CHECK_MODE": name, "CHECK_SDC": path, "CHECK_CORNER": corner},
                             [item.format(mode=name) for item in items]))
    for step, environment, items in sessions:
        print(f"check_layout: session {step}", flush=True)
        try:
            rows, problem = run_session(arguments.tool, step, dict(common, **environment), out, arguments.timeout)
        except CheckError as error:
            rows, problem = {}, str(error)
        reason = problem or "no result"
        for item in rows:
            if rows[item][0] == "ERROR":
                reason = f"not run: {item} {rows[item][2]}"
        # a session that stops without saying why fails on its own row
        if problem and reason == problem:
            add(f"session/{step}", "ERROR", "-", problem)
        for item in items:
            if item in rows:
                add(item, *rows[item])
            else:
                add(item, "ERROR", "-", reason)
        for item in rows:
            if item not in items:
                add(item, *rows[item])

    # Router violations from the route stage
    try:
        count, places = router_violations(arguments.route_report, arguments.drc_report)
        if count:
            add("router_drc", "FAIL", str(count), "; ".join(places))
        else:
            add("router_drc", "PASS", "0", "route stage report")
    except CheckError as error:
        add("router_drc", "ERROR", "-", str(error))

    # Open items
    # Only router violations and negative slack may stand on the pending list.
    signoff_modes = {name for name, _, signoff in modes if signoff}
    notes = []
    for row in table:
        item, status = row[0], row[1]
        if status != "FAIL":
            continue
        # Router violations stand under sign-off's routing check (the whole check or its rules items), slack
        # in a sign-off mode under its own item of that mode's sign-off design, and slack in the flow's mode
        # under the project's own key.
        matches = None
        if item == "router_drc":
            matches = lambda key: key_matches(key, arguments.design, "routing", "rules/*")
        elif re.match(r"(setup|hold)/", item):
            check, mode, *rest = item.split("/")
            if mode in signoff_modes:
                design, signoff_mode = signoff_keys.get(mode, (arguments.design, mode))
                signoff_item = "/".join([check, signoff_mode] + rest)
                matches = lambda key, design=design, signoff_item=signoff_item: key_matches(
                    key, design, "slack", signoff_item)
            else:
                matches = lambda key, item=item: fnmatch.fnmatchcase(f"check-layout/{item}", key)
        found = listed(pending, matches) if matches else None
        if found:
            row[1] = "LISTED"
            notes.append(f"note: {item} is listed in {arguments.pending} as {found[0]}: {found[1]}")

    # Table
    widths = [max(len(row[column]) for row in table + [["item", "result", "value", ""]]) for column in range(3)]
    print(f"{'item':<{widths[0]}}  {'result':<{widths[1]}}  {'value':>{widths[2]}}  detail")
    for item, status, value, detail in table:
        print(f"{item:<{widths[0]}}  {status:<{widths[1]}}  {value:>{widths[2]}}  {detail}")
    for note in notes:
        print(note)
    for item, status, value, detail in table:
        if status in ("FAIL", "ERROR"):
            print(f"{status.lower()}: {item} {value} {detail}")

    errors = sum(row[1] == "ERROR" for row in table)
    failures = sum(row[1] == "FAIL" for row in table)
    if errors:
        print(f"check_layout: ERROR, {errors} items could not be checked, {failures} failed")
        return 2
    if failures:
        print(f"check_layout: FAIL, {failures} items failed")
        return 1
    print(f"check_layout: PASS{', with listed items' if notes else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
