#!/usr/bin/env python3
"""Gate ends at open row edges of a placed DEF that break the gate pitch rule (GATE.S.1)."""

import argparse
import collections
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--gds", action="append", required=True, help="standard-cell GDS of the kit, once a file")
parser.add_argument("--macros", default=r"^fakeregfile", help="masters that are no standard cells and draw no gate")
parser.add_argument("--places", help="table of the places found, for the layout flow")
arguments = parser.parse_args()


def fail(message):
    print(f"check_gate_spacing: ERROR, {message}")
    sys.exit(2)


for path in [arguments.def_file] + arguments.gds:
    if not os.path.isfile(path):
        fail(f"missing {path}")

# Gate ends of every kit cell
# Each cell draws one gate column at the middle of every 54 nm site. Per column we keep how far the gate
# reaches past the cell's top and bottom edges (nm), the only part that differs between masters.
SITE = 54.0
reach = {}
for path in arguments.gds:
    layout = db.Layout()
    layout.read(path)
    gate_layer = layout.find_layer(7, 0)
    boundary_layer = layout.find_layer(100, 0)
    if gate_layer is None or boundary_layer is None:
        fail(f"{path} has no gate (7/0) or boundary (100/0) layer")
    for cell in layout.each_cell():
        outline = cell.dbbox_per_layer(boundary_layer)
        if outline.empty():
            continue
        sites = round(outline.width() * 1000 / SITE)
        columns = collections.defaultdict(list)
        for shape in cell.shapes(gate_layer).each():
            box = shape.dbbox()
            centre = (box.center().x - outline.left) * 1000
            column = round(centre / SITE - 0.5)
            if abs(centre - (column + 0.5) * SITE) > 0.01 or not 0 <= column < sites:
                fail(f"{cell.name} has a gate off the site grid at x = {centre:.2f} nm")
            columns[column].append(box)
        if sorted(columns) != list(range(sites)):
            fail(f"{cell.name} lacks a gate on some of its {sites} sites")
        top = [round((max(box.top for box in columns[index]) - outline.top) * 1000, 2) for index in range(sites)]
        bottom = [round((outline.bottom - min(box.bottom for box in columns[index])) * 1000, 2)
                  for index in range(sites)]
        if min(top + bottom) <= 0:
            fail(f"{cell.name} has a gate that stops inside the cell")
        reach[cell.name] = (top, bottom, outline.height() * 1000)
if not reach:
    fail("no standard cells in the GDS files")

# Placement
with open(arguments.def_file) as handle:
    text = handle.read()
units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
components = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
if not units or not components:
    fail(f"{arguments.def_file} has no UNITS or COMPONENTS section")
per_nm = int(units.group(1)) / 1000.0
macro = re.compile(arguments.macros)
entries = [entry.strip() for entry in components.group(2).split(";") if entry.strip()]
if len(entries) != int(components.group(1)):
    fail(f"COMPONENTS gives {components.group(1)} entries, {len(entries)} read")
placement = re.compile(r"^-\s+(\S+)\s+(\S+)\b.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+"
                       r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.S)

# Gate reach over every row edge
# reach_up[(y, x)] is how far the gate column at x reaches above the edge at y from the cell below it, and
# reach_down the same from the cell above. A column with a cell on both sides of an edge is closed there.
reach_up = {}
reach_down = {}
owner = {}
skipped = collections.Counter()
for entry in entries:
    match = placement.match(entry)
    if not match:
        if re.search(r"\+\s+UNPLACED", entry):
            continue
        fail(f"cannot read the component '{entry[:120]}'")
    name, master, x, y, orient = match.groups()
    if master not in reach:
        if macro.search(master):
            skipped[master] += 1
            continue
        fail(f"{master} ({name}) is neither in the kit GDS nor a macro")
    top, bottom, cell_height = reach[master]
    x, y = int(x), int(y)
    if orient in ("S", "FN"):
        top, bottom = top[::-1], bottom[::-1]
    if orient in ("N", "FN"):
        upper, lower = top, bottom
    elif orient in ("S", "FS"):
        upper, lower = bottom, top
    else:
        fail(f"{name} has the orientation {orient}, which no row takes")
    row_height = round(cell_height * per_nm)
    for index in range(len(top)):
        column = x + round((index + 0.5) * SITE * per_nm)
        reach_up[(y + row_height, column)] = upper[index]
        reach_down[(y, column)] = lower[index]
        owner[(y + row_height, column, "up")] = name
        owner[(y, column, "down")] = name

# Pattern
# Inside the few nm that a gate reaches past an open row edge, the deck sees two gates 88 nm apart where
# the column between them stops shorter. A gap of 34 nm is the pitch, and 142 nm is past the rule's reach.
pitch = round(SITE * per_nm)
closed = float("inf")
faults = []
edges = ((reach_up, reach_down, "above", "up"), (reach_down, reach_up, "below", "down"))
for reaches, across, side, direction in edges:
    for (y, column), length in reaches.items():
        if (y, column) in across:
            continue
        sides = ((y, column - pitch), (y, column + pitch))
        neighbours = [closed if spot in across else reaches.get(spot) for spot in sides]
        if None in neighbours or length >= min(neighbours):
            continue
        cells = tuple(owner.get((y, spot, direction), "-") for spot in (column - pitch, column, column + pitch))
        faults.append((y, column, side, length, min(neighbours), cells))

# Empty sites
# A column with no gate at all between two that have one gives the same 88 nm gap over the whole row.
for reaches, across, side, direction in edges:
    for (y, column) in reaches:
        gap = (y, column + pitch)
        beyond = (y, column + 2 * pitch)
        if gap not in reaches and gap not in across and (beyond in reaches or beyond in across):
            cells = (owner.get((y, column, direction), "-"), "empty site", owner.get(beyond + (direction,), "-"))
            faults.append((y, column + pitch, side, 0.0, 0.0, cells))

faults = sorted(set(faults))
for y, column, side, length, neighbour, cells in faults:
    x_um, y_um = column / per_nm / 1000, y / per_nm / 1000
    print(f"GATE.S.1 at ({x_um:.3f}, {y_um:.3f}) um, {side} the row edge: gate {length:.1f} nm long between gates "
          f"of {neighbour:.1f} nm ({', '.join(cells)})")
print(f"check_gate_spacing: {len(entries)} components, {len(reach)} kit cells, macros {dict(skipped)}; "
      f"{len(faults)} places")

# Places for the layout flow, one a line with the cells left of, at and right of the short gate
if arguments.places:
    with open(arguments.places, "w") as handle:
        handle.write("x_um\ty_um\tside\tgate_nm\tneighbour_nm\tleft\tgate\tright\n")
        for y, column, side, length, neighbour, cells in faults:
            x_um, y_um = column / per_nm / 1000, y / per_nm / 1000
            fields = [f"{x_um:.3f}", f"{y_um:.3f}", side, f"{length:.1f}", f"{neighbour:.1f}", *cells]
            handle.write("\t".join(fields) + "\n")
sys.exit(1 if faults else 0)
