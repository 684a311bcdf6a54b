#!/usr/bin/env python3
"""Scan shift simulation of a stitched eacc netlist through every chain of the chain list."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from fourstate import ROOT, SRAM_MODEL, CheckError, cell_models, run_simulation  # noqa: E402

CHAIN_COUNT = 8
CLOCKS = {"smp_clk": 0, "rd_clk": 1, "cfg_clk": 2}
SCAN_CELL = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def plain_name(name):
    """Instance name as the netlist means it, without Verilog or DEF escapes."""
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\\(.)", r"\1", name.strip())


def read_chains(path):
    """Chain list: chain, position from scan_in, instance, clock; a header line is allowed."""
    if not path.is_file():
        raise CheckError(f"missing chain list {path}")
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split("\t") if "\t" in line else line.split()
        if len(fields) != 4:
            raise CheckError(f"{path}:{number}: {len(fields)} columns, 4 expected")
        chain, position, instance, clock = (field.strip() for field in fields)
        digits = re.fullmatch(r"\D*(\d+)", chain)
        if not digits or not position.isdigit():
            if number == 1:
                continue
            raise CheckError(f"{path}:{number}: chain or position is not a number")
        if clock not in CLOCKS:
            raise CheckError(f"{path}:{number}: clock {clock} is none of {', '.join(CLOCKS)}")
        chains.setdefault(int(digits.group(1)), []).append((int(position), plain_name(instance), clock, number))
    if not chains:
        raise CheckError(f"{path}: no chain rows")

    table = []
    for chain in range(CHAIN_COUNT):
        rows = sorted(chains.pop(chain, []))
        if not rows:
            raise CheckError(f"{path}: chain {chain} has no flops")
        positions = [row[0] for row in rows]
        first = positions[0]
        if first not in (0, 1) or positions != list(range(first, first + len(rows))):
            raise CheckError(f"{path}: chain {chain} positions are not a sequence from 0 or 1")
        clocks = {row[2] for row in rows}
        if len(clocks) != 1:
            raise CheckError(f"{path}: chain {chain} mixes clocks {', '.join(sorted(clocks))}")
        table.append({"clock": clocks.pop(), "flops": [row[1] for row in rows]})
    if chains:
        raise CheckError(f"{path}: chains beyond {CHAIN_COUNT - 1}: {', '.join(map(str, sorted(chains)))}")
    return table


def read_netlist_cells(path):
    if not path.is_file():
        raise CheckError(f"missing netlist {path}")
    cells = {}
    for match in INSTANCE.finditer(path.read_text()):
        master, name = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"):
            continue
        cells[plain_name(name)] = master
    if not cells:
        raise CheckError(f"no cell instances in {path}")
    return cells


def check_against_netlist(table, cells):
    listed = {}
    for chain, entry in enumerate(table):
        for name in entry["flops"]:
            if name in listed:
                raise CheckError(f"{name} is listed in chain {listed[name]} and chain {chain}")
            listed[name] = chain
            master = cells.get(name)
            if master is None:
                raise CheckError(f"chain {chain}: {name} is not in the netlist")
            if not SCAN_CELL.match(master):
                raise CheckError(f"chain {chain}: {name} is a {master}, not a scan flop")
    # Spare flops (spare_*) are scan cells off the chains; the floorplan check holds their inputs tied.
    unlisted = sorted(name for name, master in cells.items()
                      if SCAN_CELL.match(master) and name not in listed and not name.startswith("spare_"))
    if unlisted:
        more = f" and {len(unlisted) - 5} more" if len(unlisted) > 5 else ""
        raise CheckError(f"{len(unlisted)} scan flops in no chain: {', '.join(unlisted[:5])}{more}")


def sv_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def write_chain_files(table, out_dir):
    """Package with the chain table, and a module that probes QN of every listed flop."""
    flops = [name for entry in table for name in entry["flops"]]
    offsets = []
    offset = 0
    for entry in table:
        offsets.append(offset)
        offset += len(entry["flops"])

    package = out_dir / "scan_chains.sv"
    with package.open("w") as out:
        out.write("package scan_chains;\n")
        out.write(f"  localparam int CHAINS = {len(table)};\n")
        out.write(f"  localparam int FLOPS = {len(flops)};\n")
        out.write("  localparam int LENGTH [CHAINS] = '{%s};\n" % ", ".join(str(len(e["flops"])) for e in table))
        out.write("  localparam int CLOCK [CHAINS] = '{%s};\n" % ", ".join(str(CLOCKS[e["clock"]]) for e in table))
        out.write("  localparam int OFFSET [CHAINS] = '{%s};\n" % ", ".join(map(str, offsets)))
        out.write("  localparam string FLOP_NAMES [FLOPS] = '{\n")
        out.write(",\n".join(f"    {sv_string(name)}" for name in flops))
        out.write("\n  };\nendpackage\n")

    probes = out_dir / "scan_chain_probes.sv"
    with probes.open("w") as out:
        out.write("module scan_chain_probes (\n  output logic [%d:0] qn\n);\n" % (len(flops) - 1))
        for index, name in enumerate(flops):
            out.write(f"  assign qn[{index}] = scan_shift_tb.dut.\\{name} .QN;\n")
        out.write("endmodule\n")
    return [package, probes]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="stitched gate-level netlist")
    parser.add_argument("chains", help="chain list (chain, position from scan_in, instance, clock)")
    parser.add_argument("--out", default="build/checks/scan_shift", help="scratch folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pattern", type=int, default=128, help="bits compared at each scan_out")
    parser.add_argument("--testbench", default="tb/scan_shift_tb.sv")
    args = parser.parse_args()

    netlist = Path(args.netlist)
    label = f"scan_shift {netlist}"
    try:
        testbench = ROOT / args.testbench
        if not testbench.is_file():
            raise CheckError(f"missing testbench {testbench}")
        if not SRAM_MODEL.is_file():
            raise CheckError(f"missing SRAM model {SRAM_MODEL}")
        table = read_chains(Path(args.chains))
        check_against_netlist(table, read_netlist_cells(netlist))
        out_dir = Path(args.out) / netlist.stem
        out_dir.mkdir(parents=True, exist_ok=True)
        generated = write_chain_files(table, out_dir)
        files = [netlist] + cell_models(Path(args.out) / "cells") + [SRAM_MODEL] + generated + [testbench]
        code, log = run_simulation(label, "scan_shift_tb", files, out_dir, True, args.seed,
                                   [f"+seed={args.seed}", f"+pattern={args.pattern}"])
    except CheckError as error:
        print(f"{label}: ERROR, {error}")
        return 2

    lines = log.read_text(errors="replace").splitlines()
    own = [line.strip() for line in lines if "scan_shift:" in line]
    for line in own[:60]:
        print("  " + line)
    if code == 0 and any(line.startswith("scan_shift: PASS") for line in own):
        print(f"{label}: PASS")
        return 0
    if not own:
        print(f"{label}: FAIL, the testbench did not run (simulator exit {code}, log {log}), last lines:")
        for line in lines[-12:]:
            print("    " + line)
    else:
        print(f"{label}: FAIL (simulator exit {code}, log {log})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
