#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a netlist or DEF."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# the specification's limit, in percent of cells
LIMIT_PERCENT = 28.0

CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
DEF_COMPONENT = re.compile(r"^\s*-\s+\S+\s+(\S+)", re.M)


def masters(path):
    text = path.read_text(errors="replace")
    if path.suffix.lower() == ".def":
        section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not section:
            raise ValueError("no COMPONENTS section")
        return [match.group(1) for match in DEF_COMPONENT.finditer(section.group(1))]
    return [match.group(1) for match in VERILOG_INSTANCE.finditer(text)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="gate-level Verilog netlist or DEF")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="largest SLVT share in percent")
    args = parser.parse_args()

    path = Path(args.design)
    try:
        names = masters(path)
    except (OSError, ValueError) as error:
        print(f"slvt_share: ERROR, cannot read {path}: {error}")
        return 2

    # Tap, filler and decap cells carry no logic and are left out of the count; so are macros.
    flavours = Counter()
    physical = 0
    for name in names:
        match = CELL.match(name)
        if not match:
            continue
        if PHYSICAL.match(match.group(1)):
            physical += 1
            continue
        flavours[match.group(2)] += 1
    total = sum(flavours.values())
    if total == 0:
        print(f"slvt_share: ERROR, no standard cells found in {path}")
        return 2

    share = 100.0 * flavours["SL"] / total
    counts = ", ".join(f"{tag} {flavours[tag]}" for tag in ("SL", "L", "R", "SRAM") if flavours[tag])
    print(f"slvt_share: {path}: {total} cells ({counts}), {physical} physical cells left out")
    verdict = "PASS" if 100 * flavours["SL"] <= args.limit * total else "FAIL"
    print(f"slvt_share: SLVT {flavours['SL']} of {total} cells, {share:.2f}% against at most {args.limit:g}%: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
