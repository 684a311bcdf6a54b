#!/usr/bin/env python3
"""Unit test of the counter bank with its gated SRAM, on the RTL or on a copy of its files."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RTL_FILES = ["eacc_bank.sv", "eacc_sram.sv", "eacc_sram_clock_gate.sv", "eacc_bank_clock_gate.sv"]
BENCH_FILES = ["tb/cells/ICGx5_ASAP7_75t_SL.sv", "tb/cells/ICGx8DC_ASAP7_75t_SL.sv", "model/fakeregfile_128x64.sv",
               "tb/bank_tb.sv"]
TESTS = ["first_cycle", "clear_all", "forwarding", "random", "saturation", "reset_traffic", "gate_edges"]
TEST_LINE = re.compile(r"^TEST (\w+) (PASS|FAIL) (.+)$")
SUMMARY_LINE = re.compile(r"^BANK (PASS|FAIL)\b.*$")
TIME_LIMIT_S = 120


class CheckError(Exception):
    pass


def simulator_command():
    names = ("CHECK_SIM", "CHECK_SIM_TOP", "CHECK_SIM_FILES", "CHECK_SIM_SEED", "CHECK_SIM_PARAMETER")
    missing = [name for name in names if not os.environ.get(name)]
    if missing:
        raise CheckError(f"simulator not configured ({', '.join(missing)} unset); run through make")
    return {name: shlex.split(os.environ[name]) for name in names}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl-dir", default=str(ROOT / "rtl"), help="folder with the bank, wrapper and gate")
    parser.add_argument("--out", default="build/checks/bank_test")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--stage-gates", type=int, choices=(0, 1), default=1,
                        help="STAGE_GATES of the bank: 1 with the stage clock gates, 0 with register enables")
    args = parser.parse_args()

    out = Path(args.out)
    try:
        words = simulator_command()
        files = [Path(args.rtl_dir) / name for name in RTL_FILES] + [ROOT / name for name in BENCH_FILES]
        for name in files:
            if not name.is_file():
                raise CheckError(f"missing file {name}")
        out.mkdir(parents=True, exist_ok=True)
        file_list = out / "files.f"
        file_list.write_text("".join(f"{name.resolve()}\n" for name in files))
        command = words["CHECK_SIM"] + words["CHECK_SIM_TOP"] + ["bank_tb"] + words["CHECK_SIM_FILES"]
        command += [str(file_list)] + words["CHECK_SIM_SEED"] + [str(args.seed)]
        command += words["CHECK_SIM_PARAMETER"] + [f"STAGE_GATES={args.stage_gates}"]
        log = out / "sim.log"
        print(f"bank_test: {' '.join(shlex.quote(word) for word in command)}")
        with log.open("w") as handle:
            try:
                result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                        timeout=TIME_LIMIT_S)
            except OSError as error:
                raise CheckError(f"simulator did not start: {error}")
            except subprocess.TimeoutExpired:
                raise CheckError(f"simulation ran past {TIME_LIMIT_S} s (log {log})")

        lines = log.read_text(errors="replace").splitlines()
        results = {}
        for line in lines:
            match = TEST_LINE.match(line)
            if match:
                if match.group(1) in results:
                    raise CheckError(f"two results for {match.group(1)} in {log}")
                results[match.group(1)] = (match.group(2), match.group(3))
        summary = [line for line in lines if SUMMARY_LINE.match(line)]
        missing = [test for test in TESTS if test not in results]
        unknown = sorted(set(results) - set(TESTS))
        if missing or unknown or len(summary) != 1:
            tail = "\n".join("    " + line for line in lines[-10:])
            what = f"no result for {', '.join(missing)}" if missing else \
                f"results of unknown tests {', '.join(unknown)}" if unknown else "no summary line"
            raise CheckError(f"{what} (exit {result.returncode}, log {log}):\n{tail}")
        if not summary[0].endswith(f", STAGE_GATES {args.stage_gates}"):
            raise CheckError(f"the bench ran another bank than STAGE_GATES {args.stage_gates}: {summary[0]}")
    except CheckError as error:
        print(f"bank_test: ERROR, {error}")
        return 2

    # The first mismatches of each test; the log has the rest
    shown = {}
    for line in lines:
        match = re.match(r"^ERROR (\w+),", line)
        if match and (shown.setdefault(match.group(1), 0) < 3 or ": test_enable " in line):
            shown[match.group(1)] += 1
            print(f"  {line}")
    failed = []
    for test in TESTS:
        verdict, detail = results[test]
        print(f"bank_test: {test} {verdict} ({detail})")
        if verdict != "PASS":
            failed.append(test)
    if result.returncode != 0:
        reasons = [line for line in lines if re.search(r"assert|error", line, re.I) and not line.startswith("ERROR ")]
        for line in reasons[:5]:
            print(f"  {line}")
        print(f"bank_test: FAIL, simulator exit {result.returncode} (log {log})")
        return 1
    if failed:
        print(f"bank_test: FAIL, {len(failed)} of {len(TESTS)} tests: {', '.join(failed)} (STAGE_GATES "
              f"{args.stage_gates})")
        return 1
    print(f"bank_test: PASS, {len(TESTS)} tests (STAGE_GATES {args.stage_gates})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
