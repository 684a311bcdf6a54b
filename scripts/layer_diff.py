"""Compare a revised GDS with the released one: only metal and via layers may change."""

import argparse
import collections
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--reference", required=True, help="the released GDS")
parser.add_argument("--revised", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--metal-layers", required=True, help="GDS layer numbers, with commas, that may change")
parser.add_argument("--names", default="", help="NUMBER=NAME pairs, with commas, for the report")
parser.add_argument("--held", default="", help="GDS layer numbers, with commas, of metal and via layers that must not change")
arguments = parser.parse_args()

metal = {int(number) for number in arguments.metal_layers.split(",") if number}
held = {int(number) for number in arguments.held.split(",") if number}
names = dict(pair.split("=") for pair in arguments.names.split(",") if pair)


def fail(message):
    print(f"layer_diff: FAIL, {message}")
    sys.exit(1)


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"layer_diff: ERROR, {path}: {error}")
        sys.exit(2)
    if layout.cell(arguments.top) is None:
        print(f"layer_diff: ERROR, no cell {arguments.top} in {path}")
        sys.exit(2)
    return layout


reference = read(arguments.reference)
revised = read(arguments.revised)


# Cells that hold any base layer, below them included
def base_cells(layout):
    own = set()
    for cell in layout.each_cell():
        for index in layout.layer_indexes():
            if layout.get_info(index).layer not in metal and not cell.shapes(index).is_empty():
                own.add(cell.cell_index())
                break
    holding = set()
    for cell in layout.each_cell():
        if any(index in own for index in [cell.cell_index()] + list(cell.called_cells())):
            holding.add(cell.name)
    return holding


def shapes_by_layer(layout, cell):
    result = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(cell.shapes(index))
        texts = sorted(str(shape.text) for shape in cell.shapes(index).each(db.Shapes.STexts))
        if not region.is_empty() or texts:
            result[(info.layer, info.datatype)] = (region, texts)
    return result


problems = []

# Base cells: the same definitions
reference_base = base_cells(reference)
revised_base = base_cells(revised)
base_of = {id(reference): reference_base, id(revised): revised_base}
for name in sorted(reference_base | revised_base):
    if name == arguments.top:
        continue
    if name not in reference_base or name not in revised_base:
        problems.append(f"base cell {name} only in one layout")
        continue
    old = shapes_by_layer(reference, reference.cell(name))
    new = shapes_by_layer(revised, revised.cell(name))
    for key in sorted(set(old) | set(new)):
        old_region, old_texts = old.get(key, (db.Region(), []))
        new_region, new_texts = new.get(key, (db.Region(), []))
        if not (old_region ^ new_region).is_empty() or old_texts != new_texts:
            problems.append(f"base cell {name} differs on {key[0]}/{key[1]}")

# Placed base cells: the same instances at the same places
def placements(layout):
    top = layout.cell(arguments.top)
    base = base_of[id(layout)]
    counter = collections.Counter()
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name in base:
            counter[(name, str(instance.cplx_trans), instance.size())] += 1
    return counter


old_places = placements(reference)
new_places = placements(revised)
for key in sorted(set(old_places) | set(new_places)):
    if old_places[key] != new_places[key]:
        problems.append(f"instance of {key[0]} at {key[1]}: {old_places[key]} before, {new_places[key]} after")

# Shapes of the top: base layers equal, metal and via layers reported
changed = []
old_top = shapes_by_layer(reference, reference.cell(arguments.top))
new_top = shapes_by_layer(revised, revised.cell(arguments.top))
for key in sorted(set(old_top) | set(new_top)):
    old_region, old_texts = old_top.get(key, (db.Region(), []))
    new_region, new_texts = new_top.get(key, (db.Region(), []))
    difference = old_region ^ new_region
    if difference.is_empty() and old_texts == new_texts:
        continue
    label = names.get(str(key[0]), str(key[0]))
    if key[0] in metal:
        changed.append(f"{label} {key[0]}/{key[1]}: {difference.count()} polygons")
    else:
        problems.append(f"top differs on base layer {key[0]}/{key[1]}")

# Metal-only cells (vias) placed in the top
def via_counts(layout):
    top = layout.cell(arguments.top)
    base = base_of[id(layout)]
    counter = collections.Counter()
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name not in base:
            counter[(name, str(instance.cplx_trans))] += instance.size()
    return counter


old_vias = via_counts(reference)
new_vias = via_counts(revised)
moved = (old_vias - new_vias) + (new_vias - old_vias)
moved_vias = sum(moved.values())
if moved_vias:
    changed.append(f"via cells: {moved_vias} placements differ")

# Layers of the via cells that moved, each counted once a placement
via_layers = collections.Counter()
for (name, _), count in moved.items():
    layout = reference if reference.cell(name) is not None else revised
    cell = layout.cell(name)
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            via_layers[layout.get_info(index).layer] += count
for layer in sorted(via_layers):
    label = names.get(str(layer), str(layer))
    changed.append(f"{label} {layer}/0 in via cells: {via_layers[layer]} placements")

# Layers that the change must leave alone
changed_layers = set(via_layers)
for key in set(old_top) | set(new_top):
    old_region = old_top.get(key, (db.Region(), []))[0]
    new_region = new_top.get(key, (db.Region(), []))[0]
    if key[0] in metal and not (old_region ^ new_region).is_empty():
        changed_layers.add(key[0])
for layer in sorted(changed_layers & held):
    problems.append(f"held layer {names.get(str(layer), str(layer))} ({layer}) differs")
print("layers changed: " + " ".join(names.get(str(layer), str(layer)) for layer in sorted(changed_layers)))

print(f"layer_diff: {arguments.revised} against {arguments.reference}")
print(f"base cells compared: {len(reference_base - {arguments.top})}, placed base cells: "
      f"{sum(old_places.values())}")
for line in changed:
    print(f"changed: {line}")
for line in problems[:20]:
    print(f"problem: {line}")
if problems:
    fail(f"{len(problems)} differences outside the metal and via layers")
if not changed:
    fail("the layouts are the same")
print("layer_diff: PASS, only metal and via layers differ")
