#!/usr/bin/env python3
# Hand-off views of a block, timed afresh against a sign-off run
import argparse
import concurrent.futures
import glob
import json
import os
import re
import subprocess
import sys
import time

# Commands of plain SDC, and the object queries that may stand inside brackets
SDC_COMMANDS = {
    "current_design", "set_units", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_clock_latency", "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_input_delay",
    "set_output_delay", "set_driving_cell", "set_input_transition", "set_load", "set_max_delay", "set_min_delay",
    "set_false_path", "set_multicycle_path", "set_case_analysis", "set_disable_timing", "set_timing_derate",
    "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_sense",
}
SDC_QUERIES = {"get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells", "get_lib_pins",
               "all_inputs", "all_outputs", "all_clocks", "all_registers", "list"}
TIME_UNITS = {"ps": 1.0, "ns": 1000.0}
LIBRARY_FAMILIES = ["INVBUF", "SIMPLE", "AO", "OA", "SEQ"]
LIBRARY_VTS = ["LVT", "RVT", "SLVT"]


class CheckError(Exception):
    pass


def view_files(views, design, modes, corners):
    files = {suffix: os.path.join(views, f"{design}.{suffix}") for suffix in ("odb", "gds", "def", "lef", "v")}
    for corner in corners:
        files[f"lib/{corner}"] = os.path.join(views, f"{design}_{corner}.lib")
        files[f"spef/{corner}"] = os.path.join(views, f"{design}_{corner}.spef")
    for mode in modes:
        files[f"sdc/{mode}"] = os.path.join(views, f"{design}_{mode}.sdc")
    return files


def head(path, size=1 << 20):
    with open(path, "rb") as handle:
        return handle.read(size)


# What each view must hold near its start, so that a file of another design or kind shows
def content_faults(kind, path, design):
    text = head(path)
    name = re.escape(design.encode())
    expected = {
        "gds": (lambda: text[:4] == b"\x00\x06\x00\x02", "no GDS header"),
        "def": (lambda: re.search(rb"^\s*DESIGN\s+" + name + rb"\s*;", text, re.M), f"no DESIGN {design}"),
        "lef": (lambda: re.search(rb"^\s*MACRO\s+" + name + rb"\s*$", text, re.M), f"no MACRO {design}"),
        "v": (lambda: re.search(rb"^\s*module\s+" + name + rb"\b", text, re.M), f"no module {design}"),
        "lib": (lambda: re.search(rb"\bcell\s*\(\s*\"?" + name + rb"\"?\s*\)", text), f"no cell ({design})"),
        "spef": (lambda: re.search(rb'^\*DESIGN\s+"' + name + rb'"', text, re.M), f'no *DESIGN "{design}"'),
    }
    if kind.split("/")[0] not in expected:
        return []
    test, message = expected[kind.split("/")[0]]
    return [] if test() else [message]


# Plain SDC: known commands only, no variable, helper, script or absolute path; returns faults and the time unit
def sdc_faults(path):
    faults = []
    unit = None
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for number, line in enumerate(text.split("\n"), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        command = line.split()[0]
        if command not in SDC_COMMANDS:
            faults.append(f"line {number}: {command} is no plain SDC command")
        outside_braces = re.sub(r"\{[^{}]*\}", "{}", line)
        for query in re.findall(r"\[\s*([^\s\]]+)", outside_braces):
            if query not in SDC_QUERIES:
                faults.append(f"line {number}: [{query} ...] is no object query")
        if "$" in outside_braces:
            faults.append(f"line {number}: variable outside braces")
        for path_word in re.findall(r"(?:^|[\s{\[\"])((?:/|~/)[^\s}\]\"]*)", line):
            faults.append(f"line {number}: absolute path {path_word}")
        if command == "set_driving_cell" and re.search(r"\s-library\s", line):
            faults.append(f"line {number}: set_driving_cell names a library, which holds at one corner only")
        if command == "set_units":
            found = re.search(r"-time\s+(\S+)", line)
            if found:
                unit = found.group(1)
    if unit is None:
        faults.append("no set_units -time")
    elif unit not in TIME_UNITS:
        faults.append(f"time unit {unit} is neither ps nor ns")
        unit = None
    return faults, unit


def clock_periods(path):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    periods = {}
    for line in text.split("\n"):
        if line.strip().startswith("create_clock"):
            name = re.search(r"-name\s+\{?([^\s}]+)", line)
            period = re.search(r"-period\s+([-0-9.eE+]+)", line)
            if name and period:
                periods[name.group(1)] = float(period.group(1))
    return periods


def corner_libraries(liberty_dir, corner, macro_libraries):
    files = []
    for vt in LIBRARY_VTS:
        for family in LIBRARY_FAMILIES:
            found = sorted(glob.glob(os.path.join(liberty_dir, f"asap7sc7p5t_{family}_{vt}_{corner}_nldm_*.lib*")))
            unique = sorted({os.path.realpath(path): path for path in found}.values())
            if len(unique) != 1:
                raise CheckError(f"{len(unique)} Liberty files for {family} {vt} at {corner} in {liberty_dir}")
            files.append(unique[0])
    return files + macro_libraries


SESSION = r"""foreach file {{{libraries}}} {{
  read_liberty $file
}}
read_verilog {netlist}
link_design {design}
read_spef {spef}
read_sdc {sdc}

# Clock gates held open
# OpenSTA passes no clock edge through a clock gate whose enable or test enable is held at 1, where other
# timers pass the clock (shift holds scan_en at 1). Such a pin is held at 0 instead, so that the gate is
# left to its other enable, which is not constant, and passes its clock.
set opened 0
foreach gate [get_cells -quiet -filter "ref_name =~ {clock_gates}" *] {{
  set held {{}}
  foreach name {{ENA SE}} {{
    set pin [get_pins -quiet [get_full_name $gate]/$name]
    if {{$pin ne "" && [sta::pin_sim_logic_value $pin] eq "1"}} {{
      lappend held $pin
    }}
  }}
  if {{[llength $held] == 2}} {{
    error "[get_full_name $gate] has both enables held at 1"
  }}
  foreach pin $held {{
    set_case_analysis 0 $pin
    incr opened
  }}
}}
puts "views_check clock gates opened $opened"
report_units

# Parasitics
# An output that drives nothing (an adder's unused carry) has no wire, and stays out of the count.
with_output_to_variable annotation {{ report_parasitic_annotation -report_unannotated }}
set section ""
array set count {{none 0 partial 0 dangling 0}}
foreach line [split $annotation \n] {{
  if {{[regexp {{^Found \d+ (partially )?unannotated drivers}} $line -> part]}} {{
    set section [expr {{$part eq "" ? "none" : "partial"}}]
    continue
  }}
  if {{$section eq "" || ![regexp {{^ (\S+)$}} $line -> name]}} continue
  set net [[sta::find_pin $name] net]
  if {{$section eq "none" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
      && [llength [get_ports -quiet -of_objects $net]] == 0}} {{
    incr count(dangling)
  }} else {{
    incr count($section)
  }}
}}
if {{$section ne "partial"}} {{
  error "no annotation report"
}}
puts "views_check annotation missing $count(none) partial $count(partial) dangling $count(dangling)"
puts "views_check setup [worst_slack -max] hold [worst_slack -min]"
"""


def time_session(args, mode, corner, files, libraries):
    folder = os.path.join(args.out, mode, corner)
    os.makedirs(folder, exist_ok=True)
    script = os.path.join(folder, "time.tcl")
    with open(script, "w") as handle:
        handle.write(SESSION.format(libraries=" ".join(libraries), netlist=files["v"], design=args.design,
                                    spef=files[f"spef/{corner}"], sdc=files[f"sdc/{mode}"],
                                    clock_gates=args.clock_gates))
    log = os.path.join(folder, "time.log")
    start = time.monotonic()
    command = args.timer.split() + ["-no_splash", "-threads", "1", "-exit", script]
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except FileNotFoundError:
        raise CheckError(f"no timer {args.timer.split()[0]}")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{mode} {corner}: timer ran over {args.timeout} s, see {log}")
    seconds = time.monotonic() - start
    with open(log) as handle:
        text = handle.read()
    if status != 0:
        raise CheckError(f"{mode} {corner}: timer exited {status}, see {log}")
    unit = re.search(r"^\s*time\s+1(ps|ns)\s*$", text, re.M)
    slack = re.search(r"^views_check setup (\S+) hold (\S+)$", text, re.M)
    opened = re.search(r"^views_check clock gates opened (\d+)$", text, re.M)
    annotation = re.search(r"^views_check annotation missing (\d+) partial (\d+) dangling (\d+)$", text, re.M)
    if not (unit and slack and opened and annotation):
        raise CheckError(f"{mode} {corner}: no units, slack, clock gates or annotation in {log}")
    try:
        scale = TIME_UNITS[unit.group(1)]
        setup, hold = (float(value) * scale for value in slack.groups())
    except ValueError:
        raise CheckError(f"{mode} {corner}: slack '{slack.group(0)}' unparsed in {log}")
    sdc_name = os.path.basename(files[f"sdc/{mode}"])
    warnings = [line for line in text.split("\n") if sdc_name in line and re.search(r"warning|error", line, re.I)]
    return {
        "setup": setup, "hold": hold, "seconds": seconds, "log": log, "sdc_warnings": warnings,
        "opened": int(opened.group(1)),
        "unannotated": int(annotation.group(1)) + int(annotation.group(2)),
        "dangling": int(annotation.group(3)),
    }


def signoff_figure(figures, name):
    if name not in figures:
        raise CheckError(f"no figure {name} in the sign-off report")
    try:
        return float(figures[name]) * 1000.0
    except (TypeError, ValueError):
        raise CheckError(f"figure {name} = {figures[name]!r} unparsed")


def run(args):
    started = time.monotonic()
    modes, corners = args.modes.split(), args.corners.split()
    files = view_files(args.views, args.design, modes, corners)
    missing = [path for path in files.values() if not os.path.isfile(path) or os.path.getsize(path) == 0]
    if missing:
        raise CheckError("missing " + ", ".join(missing))
    if not os.path.isfile(args.report):
        raise CheckError(f"missing sign-off report {args.report}")
    try:
        with open(args.report) as handle:
            figures = json.load(handle)["figures"]
    except (ValueError, KeyError, TypeError):
        raise CheckError(f"no figures in {args.report}")
    expected = {(mode, corner): (signoff_figure(figures, f"setup_slack_{mode}_{corner}_ns"),
                                 signoff_figure(figures, f"hold_slack_{mode}_{corner}_ns"))
                for mode in modes for corner in corners}
    for library in args.macro_liberty:
        if not os.path.isfile(library):
            raise CheckError(f"missing macro Liberty {library}")
    libraries = {corner: corner_libraries(args.liberty_dir, corner, args.macro_liberty) for corner in corners}

    failures = []
    for kind, path in files.items():
        failures += [f"{kind} {path}: {fault}" for fault in content_faults(kind, path, args.design)]

    # Constraints as plain SDC, and the main mode's clocks against sign-off's periods
    units = {}
    for mode in modes:
        faults, units[mode] = sdc_faults(files[f"sdc/{mode}"])
        failures += [f"sdc/{mode} {fault}" for fault in faults]
    main = modes[0]
    for clock, period in clock_periods(files[f"sdc/{main}"]).items():
        name = f"period_{clock}_ns"
        if name in figures and units[main]:
            ours = period * TIME_UNITS[units[main]]
            theirs = signoff_figure(figures, name)
            if abs(ours - theirs) > 0.05:
                failures.append(f"sdc/{main} {clock} period {ours:.2f} ps, sign-off {theirs:.2f} ps")

    # One timer session for each mode and corner
    results = {}
    errors = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = {pool.submit(time_session, args, mode, corner, files, libraries[corner]): (mode, corner)
                for mode in modes for corner in corners}
        for job in concurrent.futures.as_completed(jobs):
            try:
                results[jobs[job]] = job.result()
            except CheckError as error:
                errors.append(str(error))

    lines = ["mode   corner  setup ours  sign-off   diff   hold ours  sign-off   diff  (ps)   time  "
             "gates opened  dangling outputs"]
    for mode in modes:
        for corner in corners:
            if (mode, corner) not in results:
                lines.append(f"{mode:6} {corner:6} not timed")
                continue
            result = results[(mode, corner)]
            setup, hold = expected[(mode, corner)]
            setup_gap, hold_gap = result["setup"] - setup, result["hold"] - hold
            lines.append(f"{mode:6} {corner:6} {result['setup']:10.3f} {setup:9.3f} {setup_gap:6.3f} "
                         f"{result['hold']:10.3f} {hold:9.3f} {hold_gap:6.3f}        {result['seconds']:4.0f} s  {result['opened']:12d}  {result['dangling']:16d}")
            for check, gap in (("setup", setup_gap), ("hold", hold_gap)):
                if abs(gap) > args.tolerance:
                    failures.append(f"{check}/{mode}/{corner} {gap:+.3f} ps from sign-off, over {args.tolerance} ps")
            if result["unannotated"]:
                failures.append(f"spef/{corner} {result['unannotated']} drivers without parasitics ({mode})")
            failures += [f"sdc/{mode} {corner}: {warning.strip()}" for warning in result["sdc_warnings"]]
    lines.append(f"total {time.monotonic() - started:.0f} s, {args.jobs} sessions at a time")
    return lines, failures, errors


def main():
    parser = argparse.ArgumentParser(description="Time the hand-off views against a sign-off report.")
    parser.add_argument("views")
    parser.add_argument("--design", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="SS TT FF")
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--macro-liberty", action="append", default=[])
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--clock-gates", default="ICG*", help="cell names of the clock gates")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    parser.add_argument("--timeout", type=int, default=1800, help="s for each session")
    parser.add_argument("--out", default="build/checks/views")
    args = parser.parse_args()

    try:
        lines, failures, errors = run(args)
    except CheckError as error:
        print(f"check_views: ERROR, {error}")
        return 2
    print("\n".join(lines))
    for failure in failures:
        print(f"fail: {failure}")
    if errors:
        print("\n".join(f"check_views: ERROR, {error}" for error in sorted(errors)))
        return 2
    print("check_views: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
