#!/usr/bin/env python3
"""Clock gates that never close in the bench's runs, and the port clocks' activity, from an RTL simulation."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH_FILES = ["model/fakeregfile_128x64.sv", "tb/cells/ICGx1_ASAP7_75t_R.sv", "tb/cells/ICGx5_ASAP7_75t_SL.sv",
               "tb/cells/ICGx8DC_ASAP7_75t_SL.sv", "tb/cells/TIEHIx1_ASAP7_75t_L.sv",
               "tb/cells/TIELOx1_ASAP7_75t_L.sv", "model/eacc_model.sv",
               "tb/eacc_tb.sv", "tb/gate_activity.sv"]
GATES = ["FRONT", "CLASS", "HIST", "READ"] + [f"LANE{lane}" for lane in range(8)]
GATE_LINE = re.compile(r"^GATE (\S+) known (\d+) closed (\d+) window (\d+) edges (\d+)\s*$")

# Gates inside the banks, by the kind of bank, with the bank count of the plan's memory table: the port
# gates of the SRAM wrapper and the stage gates of the bank. The banks of plane 0 and the level bank load
# their stage registers in nearly every cycle and are built without stage gates.
PORT_RUN = "workload"
PORT_PATH = re.compile(r"^eacc_tb\.dut\.(?P<bank>\S+?)\.(u_sram\.u_(?P<port>read|write)"
                       r"|g_stage_gates\.u_(?P<stage>b2_data|b2|b3|b4))_gate\.u_activity$")
BANK_KINDS = [("plane 0", re.compile(r"^(g_\w+\.)?u_lane\d+\.g_bank\[0\]\.u_bank$"), 8, False),
              ("plane 1/2", re.compile(r"^(g_\w+\.)?u_lane\d+\.g_bank\[[12]\]\.u_bank$"), 16, True),
              ("crossing", re.compile(r"^u_hist\.u_cross_(low|high)$"), 2, True),
              ("level", re.compile(r"^u_hist\.u_level$"), 1, False)]
PORT_GATES = ["read", "write"]
STAGE_GATES = ["b2_data", "b2", "b3", "b4"]


def kind_ports(kind):
    staged = next(entry[3] for entry in BANK_KINDS if entry[0] == kind)
    return PORT_GATES + (STAGE_GATES if staged else [])


class CheckError(Exception):
    pass


def simulator_command():
    names = ("CHECK_SIM", "CHECK_SIM_TOP", "CHECK_SIM_FILES", "CHECK_SIM_SEED")
    missing = [name for name in names if not os.environ.get(name)]
    if missing:
        raise CheckError(f"simulator not configured ({', '.join(missing)} unset); run through make")
    return {name: shlex.split(os.environ[name]) for name in names}


def power_window(path):
    """The run and the span (ns) over which the power analysis reads the workload, and the sample clock's
    period (ns) of the bench that the window was read from."""
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
        power = config["power"]
        test = re.fullmatch(r"test=(\w+)", power["workload"]).group(1)
        window = test, float(power["from_ns"]), float(power["to_ns"])
    except (OSError, tomllib.TOMLDecodeError, KeyError, AttributeError, TypeError, ValueError) as error:
        raise CheckError(f"no power window read from {path} ({type(error).__name__}: {error})")

    # The window lies in the bench's time, so the bench runs at the sample clock of the configuration's
    # design file. The period sets where the window falls, not what the gates do in it.
    design = str(config.get("design", "no design file"))
    try:
        with open(ROOT / design) as handle:
            clocks = json.load(handle)["clocks"]
        period = float(next(clock["period_ns"] for clock in clocks if clock["port"] == "smp_clk"))
    except (OSError, ValueError, KeyError, TypeError, StopIteration) as error:
        raise CheckError(f"no smp_clk period read from {design} ({type(error).__name__}: {error})")
    return window + (period,)


def gate_key(path):
    """('regional', NAME) or ('port', BANK, PORT) for the instance path of an activity line."""
    match = PORT_PATH.match(path)
    if match:
        bank = match.group("bank")
        for kind, pattern, _, _ in BANK_KINDS:
            if pattern.match(bank):
                return ("port", re.sub(r"\.u_bank$", "", bank), match.group("port") or match.group("stage"), kind)
        raise CheckError(f"activity line from a bank outside the plan {path}")
    match = re.search(r"\bu_gate_(\w+)\.u_activity$", path)
    if match and match.group(1).upper() in GATES:
        return ("regional", match.group(1).upper())
    raise CheckError(f"activity line from an unknown instance {path}")


def simulate(test, files, out_dir, seed, period, window):
    """Run one bench test; return the activity of the regional and of the port gates."""
    words = simulator_command()
    run_dir = out_dir / test
    run_dir.mkdir(parents=True, exist_ok=True)
    file_list = run_dir / "files.f"
    file_list.write_text("".join(f"{Path(name).resolve()}\n" for name in files))
    command = words["CHECK_SIM"] + words["CHECK_SIM_TOP"] + ["eacc_tb"] + words["CHECK_SIM_FILES"] + [str(file_list)]
    command += words["CHECK_SIM_SEED"] + [str(seed), f"+test={test}", f"+period_ns={period}"]
    if window:
        command += [f"+window_from_ns={window[0]}", f"+window_to_ns={window[1]}"]
    log = run_dir / "sim.log"
    print(f"gate_activity {test}: {' '.join(shlex.quote(word) for word in command)}")
    with log.open("w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
        except OSError as error:
            raise CheckError(f"simulator did not start: {error}")

    lines = log.read_text(errors="replace").splitlines()
    if result.returncode != 0 or "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        tail = "\n".join("    " + line for line in lines[-10:])
        raise CheckError(f"the {test} run did not pass (exit {result.returncode}, log {log}):\n{tail}")

    regional = {}
    ports = {}
    for line in lines:
        if not line.startswith("GATE "):
            continue
        match = GATE_LINE.match(line)
        if not match:
            raise CheckError(f"unread activity line in {log}: {line}")
        key = gate_key(match.group(1))
        known, closed, cycles, edges = (int(match.group(n)) for n in (2, 3, 4, 5))
        table = regional if key[0] == "regional" else ports
        name = key[1] if key[0] == "regional" else key[1:3]
        if name in table:
            raise CheckError(f"two activity lines for {' '.join(key[1:3])} in {log}")
        if known == 0:
            raise CheckError(f"{' '.join(key[1:3])} enable never known in the {test} run (log {log})")
        table[name] = {"known": known, "closed": closed, "cycles": cycles, "edges": edges,
                       "kind": key[3] if key[0] == "port" else None}

    missing = [gate for gate in GATES if gate not in regional]
    if missing:
        raise CheckError(f"no activity reported for {', '.join(missing)} in the {test} run (log {log})")
    for kind, _, count, _ in BANK_KINDS:
        banks = {bank for (bank, _), entry in ports.items() if entry["kind"] == kind}
        if len(banks) != count:
            raise CheckError(f"{len(banks)} {kind} banks report port gates in the {test} run, the plan has {count}"
                             f" (log {log})")
        for bank in sorted(banks):
            for port in kind_ports(kind):
                if (bank, port) not in ports:
                    raise CheckError(f"no activity reported for the {port} gate of {bank} in the {test} run"
                                     f" (log {log})")
            for port in STAGE_GATES:
                if port not in kind_ports(kind) and (bank, port) in ports:
                    raise CheckError(f"activity reported for the {port} gate of {bank} in the {test} run, a bank"
                                     f" planned without stage gates (log {log})")
    if window:
        for (bank, port), entry in ports.items():
            if entry["cycles"] == 0:
                raise CheckError(f"the window {window[0]:g} to {window[1]:g} ns holds no cycle of {bank} in the"
                                 f" {test} run (log {log})")
    return regional, ports


def share(part, whole):
    return 100.0 * part / whole


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", action="append", required=True, help="bench test, repeated")
    parser.add_argument("--open", action="append", default=[], metavar="TEST:GATE",
                        help="a regional gate whose function keeps it open through that test")
    parser.add_argument("--power-config", default=str(ROOT / "signoff/eacc.toml"),
                        help="configuration whose [power] table gives the accumulation window")
    parser.add_argument("--out", default="build/checks/gate_activity")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    try:
        rtl = os.environ.get("RTL_FILES", "").split() or sorted(str(p) for p in (ROOT / "rtl").glob("*.sv"))
        files = rtl + [str(ROOT / name) for name in BENCH_FILES]
        for name in files:
            if not Path(name).is_file():
                raise CheckError(f"missing file {name}")
        exempt = set()
        for entry in args.open:
            test, _, gate = entry.partition(":")
            if test not in args.run or gate not in GATES:
                raise CheckError(f"--open {entry} names no run or no regional gate")
            exempt.add((test, gate))
        if PORT_RUN not in args.run:
            raise CheckError(f"the port gates are judged in the {PORT_RUN} run, which no --run names")
        window_run, window_from, window_to, period = power_window(args.power_config)
        if window_run not in args.run:
            raise CheckError(f"the power window lies in the {window_run} run, which no --run names")
        results = {test: simulate(test, files, Path(args.out), args.seed, period,
                                  (window_from, window_to) if test == window_run else None)
                   for test in args.run}
    except CheckError as error:
        print(f"gate_activity: ERROR, {error}")
        return 2

    # Regional gates: cycles with the enable low, per run
    failures = []
    print(f"{'gate':<7}" + "".join(f"{test:>24}" for test in args.run))
    for gate in GATES:
        cells = []
        for test in args.run:
            closed, known = results[test][0][gate]["closed"], results[test][0][gate]["known"]
            mark = " (open)" if (test, gate) in exempt else ""
            cells.append(f"{closed} of {known}{mark}")
            if closed == 0 and (test, gate) not in exempt:
                failures.append(f"{gate} never closes in the {test} run ({known} cycles)")
        print(f"{gate:<7}" + "".join(f"{cell:>24}" for cell in cells))

    # Port gates: share of cycles closed per run, and edges per cycle in the accumulation window
    ports = results[PORT_RUN][1]
    names = sorted(ports, key=lambda name: ([entry[0] for entry in BANK_KINDS].index(ports[name]["kind"]),
                                            [int(n) for n in re.findall(r"\d+", name[0])], name))
    window_label = f"edges {window_from:g}-{window_to:g} ns"
    width = max(len(f"{bank} {port}") for bank, port in names) + 2
    print()
    print("Port gates: share of the cycles of their region's clock with the enable low, and edges per cycle in")
    print(f"the {window_run} run's accumulation window")
    print(f"{'port gate':<{width}}" + "".join(f"{'closed ' + test:>18}" for test in args.run) + f"{window_label:>22}")
    for name in names:
        cells = []
        for test in args.run:
            entry = results[test][1][name]
            cells.append(f"{share(entry['closed'], entry['known']):.1f}%")
        window = results[window_run][1][name]
        cells.append(f"{share(window['edges'], window['cycles']):.1f}%")
        print(f"{name[0] + ' ' + name[1]:<{width}}" + "".join(f"{cell:>18}" for cell in cells[:-1])
              + f"{cells[-1]:>22}")
        closed, known = ports[name]["closed"], ports[name]["known"]
        if closed == 0:
            failures.append(f"bank gate {name[0]} {name[1]} never closes in the {PORT_RUN} run ({known} cycles)")

    # Summary per kind of gate
    print()
    print(f"{'kind':<16}{'gates':>6}" + "".join(f"{'closed ' + test + ' mean (min)':>30}" for test in args.run))
    figures = []
    for kind, _, _, _ in BANK_KINDS:
        for port in kind_ports(kind):
            members = [name for name in names if name[1] == port and ports[name]["kind"] == kind]
            cells = []
            for test in args.run:
                shares = [share(results[test][1][name]["closed"], results[test][1][name]["known"])
                          for name in members]
                cells.append(f"{sum(shares) / len(shares):.1f}% ({min(shares):.1f}%)")
            print(f"{kind + ' ' + port:<16}{len(members):>6}" + "".join(f"{cell:>30}" for cell in cells))
            entries = [results[window_run][1][name] for name in members]
            edges = [share(entry["edges"], entry["cycles"]) for entry in entries]
            figures.append((kind, port, len(members), sum(edges) / len(edges), min(edges), max(edges),
                            entries[0]["cycles"]))

    # Figures for the power analysis: port clock edges per cycle over the accumulation window
    cycles = {figure[6] for figure in figures}
    print()
    print(f"Port clock edges per cycle in the {window_run} run's accumulation, {window_from:g} to {window_to:g} ns"
          f" ({'/'.join(str(count) for count in sorted(cycles))} cycles), mean over the gates of a kind:")
    table = ["=========  =======  =====  ======  ======  ======",
             "Bank kind  Port     Gates  Mean    Min     Max",
             "=========  =======  =====  ======  ======  ======"]
    for kind, port, count, mean, low, high, _ in figures:
        table.append(f"{kind:<9}  {port:<7}  {count:>5}  {mean:5.1f}%  {low:5.1f}%  {high:5.1f}%")
    table.append(table[0])
    print("\n".join(table))
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "port_edges.rst").write_text("\n".join(table) + "\n")
    print()

    for failure in failures:
        print(f"gate_activity: {failure}")
    if failures:
        print(f"gate_activity: FAIL, {len(failures)} gate runs without a closed cycle")
        return 1
    print("gate_activity: PASS, every gate closes in its runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
