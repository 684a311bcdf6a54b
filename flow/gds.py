"""GDS of eacc: the final DEF with the kit's cell layouts and an abstract of each SRAM."""

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
parser.add_argument("--cells", action="append", required=True, help="GDS files of the cells")
parser.add_argument("--abstract", default="^$", help="cells that have no layout and are streamed as their LEF pins")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# Layer map and LEF views
# The LEF files are given with full paths, because the technology file's own paths count from the DEF's
# folder and a missing technology LEF only drops the vias with a warning.
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = arguments.lef
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
config.macro_resolution_mode = 1
config.produce_lef_pins = True
config.lef_pins_datatype = config.pins_datatype
config.lef_pins_suffix = config.pins_suffix
config.produce_lef_labels = True
config.produce_obstructions = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_regions = False
pin_datatype = config.pins_datatype
options.lefdef_config = config

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"gds: no cell {arguments.top} in {arguments.def_file}")
if len(layout.top_cells()) != 1:
    sys.exit(f"gds: {len(layout.top_cells())} top cells, expected only {arguments.top}")

# Cell layouts
macros = set()
for path in arguments.lef:
    with open(path) as lef:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))

libraries = []
for path in arguments.cells:
    library = db.Layout()
    library.read(path)
    if abs(library.dbu - layout.dbu) > 1e-9:
        sys.exit(f"gds: {path} has a unit of {library.dbu} um, the layout {layout.dbu} um")
    libraries.append(library)

abstract = re.compile(arguments.abstract)
replaced, abstracts, missing = 0, [], []
for cell in list(layout.each_cell()):
    if cell.name not in macros:
        continue
    source = next((library.cell(cell.name) for library in libraries if library.has_cell(cell.name)), None)
    if source is not None:
        cell.clear()
        cell.copy_tree(source)
        replaced += 1
    elif abstract.search(cell.name):
        abstracts.append(cell.name)
    else:
        missing.append(cell.name)
if missing:
    sys.exit(f"gds: no layout for {', '.join(sorted(missing))}")

# Abstracts
# An SRAM keeps only the pin shapes and labels of its LEF, on the pin datatype, and its outline. The kit's
# deck reads drawn shapes only, so it checks the wires up to the pins and not the SRAM itself.
boundary = layout.layer(100, 0)
for name in abstracts:
    cell = layout.cell(name)
    drawn = [index for index in layout.layer_indexes()
             if not cell.shapes(index).is_empty() and layout.get_info(index).datatype == 0]
    for index in drawn:
        cell.shapes(index).clear()
    cell.shapes(boundary).insert(cell.bbox())

# Port shapes
# Ports come out of the DEF on the pin datatype alone. The same shapes go on the drawn datatype too, because
# the metal is real and the deck only reads drawn shapes.
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype == pin_datatype and not top.shapes(index).is_empty():
        drawn = layout.layer(info.layer, 0)
        for shape in top.shapes(index).each():
            top.shapes(drawn).insert(shape)

# Unnamed layers
# A layer that the map did not name has no GDS number and would be dropped on writing without a word.
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer < 0:
        populated = any(not cell.shapes(index).is_empty() for cell in layout.each_cell())
        if populated:
            sys.exit(f"gds: shapes on layer {info.name}, which the layer map does not give a number")

save = db.SaveLayoutOptions()
save.format = "GDS2"
layout.write(arguments.out, save)
print(f"gds: {replaced} cells from the kit, abstracts {', '.join(abstracts) or 'none'}, top {arguments.top}, wrote {arguments.out}")
