#!/usr/bin/env python3
"""Power of a sign-off run by group, from the instance table of its power check."""

import argparse
import csv
import re
import sys

CLOCK_NAME = re.compile(r"^(clkbuf|clkload|clock_|smp_clk_)")
CLOCK_GATE = re.compile(r"^ICG")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
NO_POWER = re.compile(r"^(FILLER|TAPCELL|DECAP)")
GROUPS = ["SRAM clock and access", "SRAM leakage", "clock tree and gates", "registers", "combinational",
          "standard-cell leakage"]


def read_table(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        sys.exit(f"power_breakdown: ERROR, cannot read {path}: {error.strerror}")
    needed = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
    if not rows or not needed <= set(rows[0]):
        sys.exit(f"power_breakdown: ERROR, {path} is not an instance power table")
    return rows


def breakdown(rows, macro):
    sums = {group: 0.0 for group in GROUPS}
    counts = {group: 0 for group in GROUPS}
    total = 0.0
    for row in rows:
        try:
            internal, switching, leakage = (float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w"))
            total += float(row["total_w"]) * 1e3
        except ValueError:
            sys.exit(f"power_breakdown: ERROR, unreadable figures for {row['instance']}")
        cell = row["cell"]
        if NO_POWER.match(cell):
            continue
        if re.match(macro, cell):
            sums["SRAM clock and access"] += internal + switching
            sums["SRAM leakage"] += leakage
            counts["SRAM clock and access"] += 1
            continue
        if CLOCK_NAME.match(row["instance"]) or CLOCK_GATE.match(cell):
            group = "clock tree and gates"
        elif REGISTER.match(cell):
            group = "registers"
        else:
            group = "combinational"
        sums[group] += internal + switching
        counts[group] += 1
        sums["standard-cell leakage"] += leakage
    return sums, counts, total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="power/instances.tsv of one or more sign-off runs")
    parser.add_argument("--names", help="comma-separated column names, one per table")
    parser.add_argument("--macro", default=r"^fakeregfile", help="cell name pattern of the SRAM macros")
    arguments = parser.parse_args()
    names = arguments.names.split(",") if arguments.names else [f"run {index + 1}" for index in range(len(arguments.tables))]
    if len(names) != len(arguments.tables):
        sys.exit("power_breakdown: ERROR, one name per table")

    results = [breakdown(read_table(path), arguments.macro) for path in arguments.tables]
    width = max(len(group) for group in GROUPS + ["standard cells, all"])
    print(f"{'group (mW)':<{width}}  " + "  ".join(f"{name:>10}" for name in names))
    for group in GROUPS:
        print(f"{group:<{width}}  " + "  ".join(f"{sums[group]:10.2f}" for sums, _, _ in results))
    cells = [sum(sums[group] for group in GROUPS[2:]) for sums, _, _ in results]
    print(f"{'standard cells, all':<{width}}  " + "  ".join(f"{value:10.2f}" for value in cells))
    print(f"{'total':<{width}}  " + "  ".join(f"{total:10.2f}" for _, _, total in results))
    print(f"{'cells counted':<{width}}  " + "  ".join(f"{sum(counts.values()):10d}" for _, counts, _ in results))
    for sums, _, total in results:
        if abs(sum(sums.values()) - total) > 0.01:
            sys.exit(f"power_breakdown: ERROR, the groups add to {sum(sums.values()):.2f} mW, not {total:.2f}")


if __name__ == "__main__":
    main()
