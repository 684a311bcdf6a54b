#!/usr/bin/env python3
"""Regional clock gates that never close in the bench's runs, from an RTL simulation."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH_FILES = ["model/fakeregfile_128x64.sv", "tb/cells/ICGx1_ASAP7_75t_R.sv", "tb/cells/TIEHIx1_ASAP7_75t_L.sv",
               "tb/cells/TIELOx1_ASAP7_75t_L.sv", "model/eacc_model.sv",
               "tb/eacc_tb.sv", "tb/gate_activity.sv"]
GATES = ["FRONT", "CLASS", "HIST", "READ"] + [f"LANE{lane}" for lane in range(8)]
SMP_PERIOD_NS = 0.6667
GATE_LINE = re.compile(r"^GATE (\S+) known (\d+) closed (\d+)\s*$")


class CheckError(Exception):
    pass


def simulator_command():
    names = ("CHECK_SIM", "CHECK_SIM_TOP", "CHECK_SIM_FILES", "CHECK_SIM_SEED")
    missing = [name for name in names if not os.environ.get(name)]
    if missing:
        raise CheckError(f"simulator not configured ({', '.join(missing)} unset); run through make")
    return {name: shlex.split(os.environ[name]) for name in names}


def gate_name(path):
    match = re.search(r"\bu_gate_(\w+)\.u_activity$", path)
    if not match:
        raise CheckError(f"activity line from an unknown instance {path}")
    return match.group(1).upper()


def simulate(test, files, out_dir, seed):
    """Run one bench test; return the closed and known cycles of each gate."""
    words = simulator_command()
    run_dir = out_dir / test
    run_dir.mkdir(parents=True, exist_ok=True)
    file_list = run_dir / "files.f"
    file_list.write_text("".join(f"{Path(name).resolve()}\n" for name in files))
    command = words["CHECK_SIM"] + words["CHECK_SIM_TOP"] + ["eacc_tb"] + words["CHECK_SIM_FILES"] + [str(file_list)]
    command += words["CHECK_SIM_SEED"] + [str(seed), f"+test={test}", f"+period_ns={SMP_PERIOD_NS}"]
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

    activity = {}
    for line in lines:
        if line.startswith("GATE "):
            match = GATE_LINE.match(line)
            if not match:
                raise CheckError(f"unread activity line in {log}: {line}")
            name = gate_name(match.group(1))
            if name in activity:
                raise CheckError(f"two activity lines for {name} in {log}")
            activity[name] = (int(match.group(3)), int(match.group(2)))
    missing = [gate for gate in GATES if gate not in activity]
    if missing:
        raise CheckError(f"no activity reported for {', '.join(missing)} in the {test} run (log {log})")
    unknown = sorted(set(activity) - set(GATES))
    if unknown:
        raise CheckError(f"activity of gates outside the plan: {', '.join(unknown)} (log {log})")
    for gate, (closed, known) in activity.items():
        if known == 0:
            raise CheckError(f"{gate} enable never known in the {test} run (log {log})")
    return activity


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", action="append", required=True, help="bench test, repeated")
    parser.add_argument("--open", action="append", default=[], metavar="TEST:GATE",
                        help="a gate whose function keeps it open through that test")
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
                raise CheckError(f"--open {entry} names no run or no gate")
            exempt.add((test, gate))
        results = {test: simulate(test, files, Path(args.out), args.seed) for test in args.run}
    except CheckError as error:
        print(f"gate_activity: ERROR, {error}")
        return 2

    # Cycles with the enable low, per run
    print(f"{'gate':<7}" + "".join(f"{test:>24}" for test in args.run))
    failures = []
    for gate in GATES:
        cells = []
        for test in args.run:
            closed, known = results[test][gate]
            mark = " (open)" if (test, gate) in exempt else ""
            cells.append(f"{closed} of {known}{mark}")
            if closed == 0 and (test, gate) not in exempt:
                failures.append(f"{gate} never closes in the {test} run ({known} cycles)")
        print(f"{gate:<7}" + "".join(f"{cell:>24}" for cell in cells))

    for failure in failures:
        print(f"gate_activity: {failure}")
    if failures:
        print(f"gate_activity: FAIL, {len(failures)} gate runs without a closed cycle")
        return 1
    print("gate_activity: PASS, every gate closes in its runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
