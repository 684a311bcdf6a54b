#!/usr/bin/env python3
"""Four-state start-up simulation of eacc, on the RTL or on a netlist."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
VT_TAGS = ("R", "L", "SL")

# The project's own stand-ins replace the kit's models of the clock gates.
STAND_IN_CELLS = {name: ROOT / f"tb/cells/{name}.sv" for name in ("ICGx1_ASAP7_75t_R", "ICGx5_ASAP7_75t_SL", "ICGx8DC_ASAP7_75t_SL")}
# The RTL places the revision's tie cells; the netlist run takes them from the kit's models.
RTL_CELLS = [ROOT / f"tb/cells/{name}x1_ASAP7_75t_L.sv" for name in ("TIEHI", "TIELO")]
SRAM_MODEL = ROOT / "model/fakeregfile_128x64.sv"


class CheckError(Exception):
    pass


def simulator_command():
    """Simulator command and option words, as the make include defines them."""
    names = ("CHECK_SIM", "CHECK_SIM_TOP", "CHECK_SIM_FILES", "CHECK_SIM_SEED", "CHECK_SIM_GATE")
    missing = [name for name in names if not os.environ.get(name)]
    if missing:
        raise CheckError(f"simulator not configured ({', '.join(missing)} unset); run through make")
    return {name: shlex.split(os.environ[name]) for name in names}


def cell_models(out_dir):
    """Write the kit's behavioural cell models once for each threshold flavour."""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME unset, no cell models")
    source_dir = Path(flow_home) / "platforms/asap7/verilog/stdcell"
    sources = sorted(source_dir.glob("asap7sc7p5t_*_RVT_*.v")) + [source_dir / "empty.v"]
    for source in sources:
        if not source.is_file():
            raise CheckError(f"missing cell models: {source}")

    module_pattern = re.compile(r"^\s*module\s+(\w+).*?^\s*endmodule\b", re.S | re.M)
    primitive_pattern = re.compile(r"^\s*primitive\s+(\w+).*?^\s*endprimitive\b", re.S | re.M)

    # UDPs are repeated in every file of the kit; keep the first of each.
    primitives = {}
    modules = []
    for source in sources:
        text = source.read_text()
        for match in primitive_pattern.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        timescale = re.search(r"`timescale\s+\S+", text)
        for match in module_pattern.finditer(text):
            if match.group(1) in STAND_IN_CELLS:
                continue
            modules.append((timescale.group(0) if timescale else "", match.group(0)))
    if not modules:
        raise CheckError(f"no cell models read from {source_dir}")

    out_dir.mkdir(parents=True, exist_ok=True)
    files = []
    for tag in VT_TAGS:
        path = out_dir / f"cells_{tag}.v"
        with path.open("w") as out:
            if tag == "R":
                for body in primitives.values():
                    out.write(body + "\n\n")
            for timescale, body in modules:
                renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{tag}", body)
                out.write(f"{timescale}\n`celldefine\n{renamed}\n`endcelldefine\n\n")
        files.append(path)
    for stand_in in STAND_IN_CELLS.values():
        if not stand_in.is_file():
            raise CheckError(f"missing clock gate stand-in {stand_in}")
        files.append(stand_in)
    return files


def run_simulation(label, top, files, out_dir, gate_level, seed, plusargs):
    """Run one simulation; return its exit code and the path of its log."""
    words = simulator_command()
    out_dir.mkdir(parents=True, exist_ok=True)
    file_list = out_dir / "files.f"
    file_list.write_text("".join(f"{Path(name).resolve()}\n" for name in files))
    command = words["CHECK_SIM"] + words["CHECK_SIM_TOP"] + [top] + words["CHECK_SIM_FILES"] + [str(file_list)]
    command += words["CHECK_SIM_SEED"] + [str(seed)]
    if gate_level:
        command += words["CHECK_SIM_GATE"]
    command += plusargs
    log = out_dir / "sim.log"
    print(f"{label}: {' '.join(shlex.quote(word) for word in command)}")
    with log.open("w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
        except OSError as error:
            raise CheckError(f"simulator did not start: {error}")
    return result.returncode, log


def tail(path, count):
    lines = path.read_text(errors="replace").splitlines()
    return lines[-count:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="gate-level netlist; the RTL when left out")
    parser.add_argument("--out", default="build/checks/fourstate", help="scratch folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=60, help="cfg_clk cycles after the last reset")
    parser.add_argument("--testbench", default="tb/fourstate_tb.sv")
    args = parser.parse_args()

    label = "fourstate " + (args.netlist if args.netlist else "rtl")
    try:
        testbench = ROOT / args.testbench
        if not testbench.is_file():
            raise CheckError(f"missing testbench {testbench}")
        if not SRAM_MODEL.is_file():
            raise CheckError(f"missing SRAM model {SRAM_MODEL}")
        if args.netlist:
            netlist = Path(args.netlist)
            if not netlist.is_file():
                raise CheckError(f"missing netlist {netlist}")
            out_dir = Path(args.out) / netlist.stem
            files = [netlist] + cell_models(Path(args.out) / "cells") + [SRAM_MODEL, testbench]
        else:
            out_dir = Path(args.out) / "rtl"
            rtl = os.environ.get("RTL_FILES", "").split() or sorted(str(p) for p in (ROOT / "rtl").glob("*.sv"))
            if not rtl:
                raise CheckError("no RTL files")
            files = rtl + [SRAM_MODEL] + list(STAND_IN_CELLS.values()) + RTL_CELLS + [testbench]
        code, log = run_simulation(label, "fourstate_tb", files, out_dir, bool(args.netlist), args.seed,
                                   [f"+seed={args.seed}", f"+cycles={args.cycles}"])
    except CheckError as error:
        print(f"{label}: ERROR, {error}")
        return 2

    lines = log.read_text(errors="replace").splitlines()
    own = [line for line in lines if "fourstate:" in line]
    passed = any(line.strip().endswith("fourstate: PASS") for line in own)
    for line in own:
        print("  " + line.strip())
    if code == 0 and passed:
        print(f"{label}: PASS")
        return 0
    if passed:
        print(f"{label}: FAIL, outputs known but the simulator exited {code} (log {log}), last lines:")
    elif not own:
        print(f"{label}: FAIL, the testbench did not run (simulator exit {code}, log {log}), last lines:")
    else:
        print(f"{label}: FAIL (simulator exit {code}, log {log}), last lines:")
    for line in tail(log, 12):
        print("    " + line)
    return 1


if __name__ == "__main__":
    sys.exit(main())
