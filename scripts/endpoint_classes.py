#!/usr/bin/env python3
"""Failing endpoints of a sign-off timing run, by unit and register class."""
import argparse
import collections
import re
import sys
from pathlib import Path


def unit_of(pin):
    parts = pin.split(".")
    if len(parts) == 1:
        return "(top)"
    if parts[0].startswith("g_") and len(parts) > 2:
        parts = parts[1:]
    unit = parts[0]
    if re.match(r"u_lane\d+$", unit):
        unit = "u_laneN"
    if re.match(r"u_bank\d+$", unit):
        unit = "u_bankN"
    if len(parts) > 2:
        sub = re.sub(r"\d+$", "N", parts[1])
        return f"{unit}.{sub}"
    return unit


def class_of(pin):
    register = pin.split(".")[-1]
    register = register.split("$")[0]
    register = re.sub(r"\\?\[[^]]*\]", "", register)
    register = re.sub(r"/\w+$", "", register)
    return register


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tsv", nargs="+", help="timing/MODE/CORNER/sta.tsv of a sign-off run")
    parser.add_argument("--check", default="max", choices=["max", "min"])
    parser.add_argument("--top", type=int, default=40)
    parser.add_argument("--units", action="store_true", help="group by the endpoint's unit alone")
    args = parser.parse_args()

    for path in args.tsv:
        rows = 0
        groups = collections.defaultdict(list)
        worst = None
        for line in Path(path).read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "worst" and fields[1] == args.check:
                worst = float(fields[2])
            if fields[0] != "slack" or fields[1] != args.check:
                continue
            rows += 1
            slack = float(fields[4])
            if slack >= 0:
                continue
            end, start = fields[5], fields[6] if len(fields) > 6 else ""
            if "$" not in start and "." not in start:
                start = "port " + start.split("[")[0]
            if args.units:
                key = (unit_of(end), "", "", "")
            else:
                key = (unit_of(end), class_of(end), unit_of(start) if start else "(port)", class_of(start) if start else "")
            groups[key].append(slack)
        if rows == 0 or worst is None:
            sys.exit(f"{path}: no slack rows of check {args.check}, or no worst line")
        failing = sum(len(v) for v in groups.values())
        print(f"{path}: {failing} of {rows} endpoints below 0, worst {worst * 1000:.1f} ps")
        print(f"{'count':>6} {'worst ps':>9}  end unit / register  <-  start unit / register")
        ordered = sorted(groups.items(), key=lambda item: min(item[1]))
        for (end_unit, end_class, start_unit, start_class), slacks in ordered[:args.top]:
            print(f"{len(slacks):6d} {min(slacks) * 1000:9.1f}  {end_unit} / {end_class}  <-  {start_unit} / {start_class}")
        if len(ordered) > args.top:
            rest = sum(len(v) for _, v in ordered[args.top:])
            print(f"{rest:6d} {'':9}  in {len(ordered) - args.top} more groups")


if __name__ == "__main__":
    main()
