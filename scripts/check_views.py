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
SCAN_FLOP = re.compile(r"^SDFH")
REPEATER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
SCAN_TABLE_COLUMNS = ["chain", "scan_in", "scan_out", "clock", "enable", "flops", "inverted"]
LIBRARY_FAMILIES = ["INVBUF", "SIMPLE", "AO", "OA", "SEQ"]
LIBRARY_VTS = ["LVT", "RVT", "SLVT"]


class CheckError(Exception):
    pass


# The Liberty and SDC views belong to a speed grade and carry its name; the others serve every grade.
def view_files(views, design, grade_name, modes, corners):
    files = {suffix: os.path.join(views, f"{design}.{suffix}") for suffix in ("odb", "gds", "def", "lef", "v")}
    for corner in corners:
        files[f"lib/{corner}"] = os.path.join(views, f"{grade_name}_{corner}.lib")
        files[f"spef/{corner}"] = os.path.join(views, f"{design}_{corner}.spef")
    for mode in modes:
        for corner in corners:
            files[f"sdc/{mode}/{corner}"] = os.path.join(views, f"{grade_name}_{mode}_{corner}.sdc")
    files["scan/def"] = os.path.join(views, f"{design}_scan.def")
    files["scan/table"] = os.path.join(views, f"{design}_scan.tsv")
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


# Plain SDC of one mode and corner: a title line that names both, and the speed grade where one is given,
# known commands only, no variable, helper, script or absolute path; returns faults and the time unit
def sdc_faults(path, design, mode, corner, grade=None):
    faults = []
    unit = None
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    title = text.split("\n", 1)[0].strip()
    found = re.match(r"#\s*(\S+) constraints,(?: (.+?) grade,)? mode (\S+?), corner (\S+?)(,|$)", title)
    if not found:
        faults.append(f"title line '{title[:60]}' names no mode and corner")
    else:
        if found.group(1, 3, 4) != (design, mode, corner):
            faults.append(f"title line names {found.group(1)} mode {found.group(3)} corner {found.group(4)}, "
                          f"not {design} mode {mode} corner {corner}")
        if grade is not None and found.group(2) != grade:
            faults.append(f"title line names {'the ' + found.group(2) if found.group(2) else 'no'} grade, not {grade}")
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
            faults.append(f"line {number}: set_driving_cell names a library, "
                          "which the chip's own libraries need not share")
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


# Header line of a timing model: the design, speed grade and corner
def liberty_faults(path, design, corner, grade):
    with open(path, errors="replace") as handle:
        title = handle.readline().strip()
    found = re.match(r"/\*\s*(\S+) timing model, (.+?) grade, corner (\S+?)(,|\s*\*/)", title)
    if not found:
        return [f"header line '{title[:60]}' names no grade and corner"]
    if found.group(1, 2, 3) != (design, grade, corner):
        return [f"header line names {found.group(1)} grade {found.group(2)} corner {found.group(3)}, "
                f"not {design} grade {grade} corner {corner}"]
    return []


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
                                    spef=files[f"spef/{corner}"], sdc=files[f"sdc/{mode}/{corner}"],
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
    sdc_name = os.path.basename(files[f"sdc/{mode}/{corner}"])
    warnings = [line for line in text.split("\n") if sdc_name in line and re.search(r"warning|error", line, re.I)]
    return {
        "setup": setup, "hold": hold, "seconds": seconds, "log": log, "sdc_warnings": warnings,
        "opened": int(opened.group(1)),
        "unannotated": int(annotation.group(1)) + int(annotation.group(2)),
        "dangling": int(annotation.group(3)),
    }


def plain_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


# Gate-level netlist of one flat module: ports by bit, and each instance's master and pin nets
def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/|\bendmodule\b", ";", handle.read(), flags=re.S)
    ports = {}
    instances = {}
    for number, statement in enumerate(text.split(";"), 1):
        statement = statement.strip()
        if not statement or statement.startswith("module "):
            continue
        declaration = re.match(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
        if declaration:
            kind, high, low, names = declaration.groups()
            if kind == "wire":
                continue
            for name in names.split(","):
                name = plain_name(name)
                if high is None:
                    ports[name] = kind
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = kind
            continue
        instance = re.match(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise CheckError(f"netlist {path}: statement {number} unparsed: {statement[:80]}")
        master, name, body = instance.groups()
        pins = {}
        connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+|[^()\s,]*)\s*\)")
        for pin, net in connection.findall(body):
            if net.startswith("{"):
                bits = [plain_name(bit) for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = plain_name(net) if net else ""
        if connection.sub("", body).replace(",", "").strip():
            raise CheckError(f"netlist {path}: pins of {plain_name(name)} unparsed")
        instances[plain_name(name)] = (master, pins)
    if not instances:
        raise CheckError(f"netlist {path}: no instances")
    return ports, instances


def output_pin(master, pin):
    if SCAN_FLOP.match(master):
        return pin == "QN"
    if REPEATER.match(master) or INVERTER.match(master):
        return pin == "Y"
    return pin in OUTPUT_PINS


class ScanNetlist:
    """Scan structure of a netlist: flops, the drivers and loads of every net."""

    def __init__(self, path):
        self.ports, self.instances = read_netlist(path)
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if not net:
                    continue
                if output_pin(master, pin):
                    self.drivers.setdefault(net, []).append((name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.flops = sorted(name for name, (master, _) in self.instances.items() if SCAN_FLOP.match(master))

    def master(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        return self.instances[name][1].get(pin, "")

    def source(self, net, through_gates=False):
        """What drives a net through repeaters: (kind, name, inverters), kind port, flop, logic or none."""
        inverters = 0
        for _ in range(10000):
            drivers = self.drivers.get(net, [])
            if not drivers:
                if self.ports.get(net) == "input":
                    return "port", net, inverters
                return "none", net, inverters
            if len(drivers) > 1:
                return "logic", " and ".join(f"{name}/{pin}" for name, pin in drivers), inverters
            name, pin = drivers[0]
            master = self.master(name)
            if SCAN_FLOP.match(master):
                return "flop", name, inverters
            if REPEATER.match(master) or INVERTER.match(master):
                inverters += 1 if INVERTER.match(master) else 0
                net = self.net(name, "A")
            elif through_gates and CLOCK_GATE.match(master):
                net = self.net(name, "CLK")
            else:
                return "logic", f"{name} ({master})", inverters
        return "logic", f"a loop at {net}", inverters

    def reached(self, net):
        """Scan inputs and output ports that a net reaches through repeaters, with the inverters on the way."""
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            net, inverters = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.ports.get(net) == "output":
                found.append(("port", net, inverters))
            for name, pin in self.loads.get(net, []):
                master = self.master(name)
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", name, inverters))
                elif (REPEATER.match(master) or INVERTER.match(master)) and pin == "A":
                    queue.append((self.net(name, "Y"), inverters + (1 if INVERTER.match(master) else 0)))
        return found

    def chain_from(self, port):
        """Flops from a scan_in port to the end of its chain, and the inverters between them."""
        flops = []
        inverters = 0
        net = port
        while True:
            inputs = [entry for entry in self.reached(net) if entry[0] == "flop"]
            if len(inputs) > 1:
                return flops, inverters, [f"{flops[-1] if flops else port} reaches SI of "
                                          + ", ".join(entry[1] for entry in inputs)]
            if not inputs:
                return flops, inverters, []
            _, flop, hop = inputs[0]
            if flop in flops:
                return flops, inverters, [f"{flop} is reached twice from {port}"]
            flops.append(flop)
            inverters += hop
            net = self.net(flop, "QN")


def read_scan_def(path, design):
    """SCANCHAINS of a DEF: name, partition, start and stop pins, and the ordered flops with their pins."""
    with open(path) as handle:
        text = re.sub(r"#[^\n]*", " ", handle.read())
    if not re.search(r"^\s*DESIGN\s+" + re.escape(design) + r"\s*;", text, re.M):
        raise CheckError(f"scan DEF {path}: no DESIGN {design}")
    section = re.search(r"^\s*SCANCHAINS\s+(\d+)\s*;(.*?)^\s*END\s+SCANCHAINS\b", text, re.M | re.S)
    if not section:
        raise CheckError(f"scan DEF {path}: no SCANCHAINS section")

    chains = []
    for statement in section.group(2).split(";"):
        if not statement.strip():
            continue
        head = re.match(r"\s*-\s+(\S+)(.*)$", statement, re.S)
        if not head:
            raise CheckError(f"scan DEF {path}: chain unparsed: {statement.strip()[:60]}")
        chain = {"name": head.group(1), "partition": None, "start": None, "stop": None, "flops": [], "floating": 0}
        common = {}
        for option in re.split(r"\s\+\s", " " + head.group(2).strip())[1:]:
            words = option.split()
            keyword, rest = words[0], words[1:]
            if keyword == "PARTITION" and len(rest) in (1, 3):
                chain["partition"] = rest[0]
            elif keyword in ("START", "STOP") and len(rest) in (1, 2):
                chain[keyword.lower()] = tuple(rest)
            elif keyword in ("ORDERED", "FLOATING", "COMMONSCANPINS"):
                elements = re.findall(r"(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)", " ".join(rest))
                if keyword == "COMMONSCANPINS":
                    elements = [("", " ".join(rest))]
                for name, groups in elements:
                    pins = dict(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", groups))
                    if keyword == "COMMONSCANPINS":
                        common.update(pins)
                    elif keyword == "FLOATING":
                        chain["floating"] += 1
                    else:
                        chain["flops"].append({"name": plain_name(name), **pins})
            else:
                raise CheckError(f"scan DEF {path}: {chain['name']}: + {' '.join(words[:3])} unparsed")
        for component in chain["flops"]:
            for role in ("IN", "OUT"):
                component.setdefault(role, common.get(role))
        chains.append(chain)
    if len(chains) != int(section.group(1)):
        raise CheckError(f"scan DEF {path}: SCANCHAINS {section.group(1)} with {len(chains)} chains")
    return chains


def read_scan_table(path):
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    if not lines or lines[0].split("\t") != SCAN_TABLE_COLUMNS:
        raise CheckError(f"scan table {path}: header is not {' '.join(SCAN_TABLE_COLUMNS)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(SCAN_TABLE_COLUMNS) or not fields[5].isdigit() or fields[6] not in ("yes", "no"):
            raise CheckError(f"scan table {path}: line {number} unparsed")
        row = dict(zip(SCAN_TABLE_COLUMNS, fields))
        row["flops"] = int(row["flops"])
        rows.append(row)
    return rows


# Chain list of the stitch: chain, position, instance, clock
def read_chain_list(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing chain list {path}")
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if number == 1 and fields[0] == "chain":
                continue
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
                raise CheckError(f"chain list {path}: line {number} unparsed")
            chains.setdefault(int(fields[0]), []).append((int(fields[1]), plain_name(fields[2]), fields[3]))
    return {chain: sorted(rows) for chain, rows in chains.items()}


def scan_check(files, design, chain_list):
    """The scan view against the netlist's own chains; returns report lines and failures."""
    netlist = ScanNetlist(files["v"])
    chains = read_scan_def(files["scan/def"], design)
    table = {row["chain"]: row for row in read_scan_table(files["scan/table"])}
    failures = []
    lines = ["chain    scan_in       scan_out      clock     flops  inverted  (netlist)"]

    # Chains of the DEF and the table
    names = [chain["name"] for chain in chains]
    if sorted(names) != sorted(table):
        failures.append(f"scan chains {', '.join(sorted(set(names) ^ set(table)))} are in only one of DEF and table")
    if len(set(names)) != len(names):
        failures.append("scan DEF names a chain twice")

    # Every scan flop exactly once
    spares = [name for name in netlist.flops if name.startswith("spare_")]
    flops = [name for name in netlist.flops if not name.startswith("spare_")]
    listed = {}
    for chain in chains:
        if chain["floating"]:
            failures.append(f"{chain['name']} has {chain['floating']} FLOATING flops, whose order the view does not give")
        for position, component in enumerate(chain["flops"]):
            name = component["name"]
            if name in listed:
                failures.append(f"{name} is listed twice, {listed[name][0]} position {listed[name][1]} "
                                f"and {chain['name']} position {position}")
                continue
            listed[name] = (chain["name"], position)
            if name not in netlist.instances:
                failures.append(f"{chain['name']} position {position}: {name} is not in the netlist")
            elif not SCAN_FLOP.match(netlist.master(name)):
                failures.append(f"{chain['name']} position {position}: {name} is a {netlist.master(name)}")
            if (component.get("IN"), component.get("OUT")) != ("SI", "QN"):
                failures.append(f"{chain['name']} position {position}: {name} listed with IN {component.get('IN')} "
                                f"OUT {component.get('OUT')}, the chain runs through SI and QN")
    unlisted = [name for name in flops if name not in listed]
    if unlisted:
        more = f" and {len(unlisted) - 3} more" if len(unlisted) > 3 else ""
        failures.append(f"{len(unlisted)} of the netlist's scan flops on no chain of the view: "
                        f"{', '.join(unlisted[:3])}{more}")

    # Each chain as the netlist connects it, from the view's scan_in
    ends = {}
    for port, direction in netlist.ports.items():
        if direction == "output":
            kind, source, _ = netlist.source(port)
            if kind == "flop":
                ends.setdefault(source, []).append(port)
    traced = {}
    partitions = {}
    for chain in chains:
        name = chain["name"]
        row = table.get(name, {})
        start, stop = chain["start"], chain["stop"]
        if not start or start[0] != "PIN" or not stop or stop[0] != "PIN":
            failures.append(f"{name} does not start and stop at pins")
            continue
        start, stop = start[1], stop[1]
        if row and (row["scan_in"], row["scan_out"]) != (start, stop):
            failures.append(f"{name}: table {row['scan_in']} to {row['scan_out']}, DEF {start} to {stop}")
        if netlist.ports.get(start) != "input":
            failures.append(f"{name}: {start} is no input port of the netlist")
            continue
        order, inverters, faults = netlist.chain_from(start)
        failures += [f"{name}: {fault}" for fault in faults]
        traced[name] = order
        view = [component["name"] for component in chain["flops"]]
        for position, (ours, theirs) in enumerate(zip(view, order)):
            if ours != theirs:
                failures.append(f"{name} position {position}: view lists {ours}, the netlist has {theirs}")
                break
        if len(view) != len(order):
            failures.append(f"{name}: view lists {len(view)} flops, the netlist chain from {start} has {len(order)}")
        if row and row["flops"] != len(view):
            failures.append(f"{name}: table gives {row['flops']} flops, DEF lists {len(view)}")
        kind, last, end_inverters = netlist.source(stop)
        inverted = (len(order) + inverters + end_inverters) % 2 == 1
        if not order or kind != "flop" or last != order[-1]:
            end_ports = ends.get(order[-1], []) if order else []
            failures.append(f"{name}: view stops at {stop}, the netlist chain from {start} ends at "
                            f"{', '.join(end_ports) or 'no port'}")

        # Clock, enable and inversion
        clocks, enables = set(), set()
        for flop in order:
            kind, clock, clock_inverters = netlist.source(netlist.net(flop, "CLK"), through_gates=True)
            clocks.add(clock if kind == "port" and clock_inverters % 2 == 0 else f"{kind} {clock}")
            kind, enable, enable_inverters = netlist.source(netlist.net(flop, "SE"))
            enables.add(enable if kind == "port" and enable_inverters % 2 == 0 else f"{kind} {enable}")
        if row and clocks != {row["clock"]}:
            failures.append(f"{name}: table clock {row['clock']}, flops clocked from {', '.join(sorted(clocks))}")
        if row and enables != {row["enable"]}:
            failures.append(f"{name}: table enable {row['enable']}, SE from {', '.join(sorted(enables))}")
        if row and (row["inverted"] == "yes") != inverted:
            failures.append(f"{name}: table inverted {row['inverted']}, the netlist chain "
                            f"{'inverts' if inverted else 'does not invert'}")
        partitions.setdefault(chain["partition"], set()).update(clocks)
        lines.append(f"{name:8} {start:13} {stop:13} {'/'.join(sorted(clocks)):8} {len(order):6}  "
                     f"{'yes' if inverted else 'no'}")
    for partition, clocks in partitions.items():
        if partition and len(clocks) > 1:
            failures.append(f"partition {partition} holds chains of {', '.join(sorted(clocks))}")

    # The stitch's own chain list
    if chain_list:
        first = {order[0]: name for name, order in traced.items() if order}
        for index, rows in read_chain_list(chain_list).items():
            listed_order = [row[1] for row in rows]
            name = first.get(listed_order[0])
            if name is None or traced[name] != listed_order:
                failures.append(f"chain {index} of {chain_list} is not wired in its listed order")
    lines.append(f"scan flops {len(flops)}, on chains {sum(len(order) for order in traced.values())}, "
                 f"spare scan cells {len(spares)}")
    return lines, failures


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
    files = view_files(args.views, args.design, args.grade_name or args.design, modes, corners)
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
    if args.grade is not None:
        for corner in corners:
            failures += [f"lib/{corner} {fault}" for fault in
                         liberty_faults(files[f"lib/{corner}"], args.design, corner, args.grade)]

    # Scan chains of the view against the netlist
    scan_lines, scan_failures = scan_check(files, args.design, args.chain_list)
    failures += scan_failures

    # Constraints as plain SDC, and the main mode's clocks at every corner against sign-off's periods
    main = modes[0]
    for mode in modes:
        for corner in corners:
            sdc = f"sdc/{mode}/{corner}"
            faults, unit = sdc_faults(files[sdc], args.design, mode, corner, args.grade)
            failures += [f"{sdc} {fault}" for fault in faults]
            if mode != main or unit is None:
                continue
            for clock, period in clock_periods(files[sdc]).items():
                name = f"period_{clock}_ns"
                if name in figures:
                    ours = period * TIME_UNITS[unit]
                    theirs = signoff_figure(figures, name)
                    if abs(ours - theirs) > 0.05:
                        failures.append(f"{sdc} {clock} period {ours:.2f} ps, sign-off {theirs:.2f} ps")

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
            failures += [f"sdc/{mode}/{corner} {warning.strip()}" for warning in result["sdc_warnings"]]
    lines.append(f"total {time.monotonic() - started:.0f} s, {args.jobs} sessions at a time")
    lines += scan_lines
    return lines, failures, errors


def main():
    parser = argparse.ArgumentParser(description="Time the hand-off views against a sign-off report.")
    parser.add_argument("views")
    parser.add_argument("--design", required=True)
    parser.add_argument("--grade-name", help="name of the speed grade's Liberty and SDC views (default: the design)")
    parser.add_argument("--grade", help="speed grade that the SDC titles and Liberty headers must name")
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
    parser.add_argument("--chain-list", help="chain list of the stitch, whose order the netlist must hold")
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
