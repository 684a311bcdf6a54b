"""Placement picture of eacc: cells by region, the smp_clk trunk with its gates and taps, spares and pins."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

REGION_COLORS = {
    "FRONT": 0x4e79a7, "CLASS": 0xf28e2b, "CONTROL": 0xb07aa1, "HIST": 0x59a14f, "READ": 0x9c755f,
    "LANE0": 0x76b7b2, "LANE1": 0xedc948, "LANE2": 0x76b7b2, "LANE3": 0xedc948,
    "LANE4": 0xedc948, "LANE5": 0x76b7b2, "LANE6": 0xedc948, "LANE7": 0x76b7b2,
}
OUTSIDE_COLOR = 0xbab0ac
PIN_KINDS = [
    # color, legend, groups
    (0x1f77b4, "data in", ("smp_data", "cfg_addr", "cfg_wdata")),
    (0xd62728, "data out", ("dec_data", "rd_data", "cfg_rdata")),
    (0xff7f0e, "valid and handshake", ("dec_valid", "rd_valid", "rd_last", "rd_ready", "cfg_req", "cfg_write",
                                       "cfg_ack")),
    (0x17becf, "phase and accumulate", ("smp_phase", "smp_acc")),
    (0x2ca02c, "scan", ("scan_in", "scan_out", "scan_en")),
    (0x8c564b, "resets", ("smp_rst_n", "rd_rst_n", "cfg_rst_n")),
    (0x000000, "clocks", ("smp_clk", "rd_clk", "cfg_clk")),
]
MARKERS = [
    # name, fill, frame, size (um)
    ("trunk", 0x000000, 0x000000, 2.4),
    ("gate", 0xe41a1c, 0xe41a1c, 3.6),
    ("bank gate", 0xff7f00, 0xe41a1c, 1.8),
    ("port tap", 0xff00ff, 0xff00ff, 2.8),
    ("tap", None, 0x000000, 1.6),
    ("spare", 0xffffff, 0x000000, 2.8),
    ("used spare", 0x00c000, 0x000000, 3.6),
]

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1000, help="pixels")
parser.add_argument("--used-spares", help="file with the spare cells that a metal-only change uses, one a line")
arguments = parser.parse_args()


# Cell sizes and classes from the LEF files
sizes = {}
classes = {}
for path in arguments.lef:
    with open(path) as handle:
        text = handle.read()
    for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        kind = re.search(r"\bCLASS\s+([^;]+);", body)
        if size:
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            classes[name] = kind.group(1).split() if kind else []


# DEF: regions, placed components, signal pins and the trunk's wiring
def def_statements(path):
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("REGIONS", "COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                else:
                    yield "HEADER", words
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement += words
            if words[-1] == ";":
                yield section, statement
                statement = []


units = 1000.0
die = None
regions = {}
cells = []
pins = []
trunk_wires = []
for section, words in def_statements(arguments.def_file):
    if section == "HEADER":
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
    elif section == "REGIONS":
        numbers = [float(word) / units for word in words[2:] if re.fullmatch(r"-?\d+", word)]
        regions[words[1]] = [numbers[index:index + 4] for index in range(0, len(numbers), 4)]
    elif section == "COMPONENTS":
        text = " ".join(words)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
        region = re.search(r"\+ REGION (\S+)", text)
        if placed:
            cells.append((words[1].replace("\\", ""), words[2], float(placed.group(1)) / units,
                          float(placed.group(2)) / units, placed.group(3), region.group(1) if region else None))
    elif section == "PINS":
        text = " ".join(words)
        if "+ SPECIAL" in text:
            continue
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        box = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if placed and box:
            x, y = float(placed.group(1)) / units, float(placed.group(2)) / units
            pins.append((words[1], box.group(1), x, y))
    elif section == "NETS" and "CLOCK_TRUNK" in words:
        text = " ".join(words)
        for route in re.split(r"\+ ROUTED |\bNEW ", text)[1:]:
            points = []
            for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", route.split("+")[0]):
                last = points[-1] if points else (0.0, 0.0)
                points.append((last[0] if x == "*" else float(x) / units, last[1] if y == "*" else float(y) / units))
            if len(points) > 1:
                trunk_wires.append(points)
if die is None or not cells:
    sys.exit(f"picture_placement: no die area or no placed cells in {arguments.def_file}")


# Layout of the picture, one layer for each color
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layer_styles = []


def layer(name, color, fill=True, width=1, pattern=0, frame=None):
    index = layout.layer(db.LayerInfo(len(layer_styles) + 1, 0, name))
    layer_styles.append((index, color, fill, width, pattern, color if frame is None else frame))
    return index


def box(x0, y0, x1, y1):
    return db.DBox(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def text(label, x, y, size=3.0, halign=db.HAlign.HAlignLeft, valign=db.VAlign.VAlignCenter):
    item = db.DText(label, x, y)
    item.size = size
    item.font = 2
    item.halign = halign
    item.valign = valign
    top.shapes(label_layer).insert(item)


region_layers = {name: layer(name, color) for name, color in REGION_COLORS.items()}
outside_layer = layer("outside", OUTSIDE_COLOR)
macro_layer = layer("macro", 0xd9d9d9, pattern=5)
outline_layer = layer("outline", 0x404040, fill=False)
trunk_layer = layer("trunk wire", 0x000000)
marker_layers = {name: layer(name, frame if fill is None else fill, fill=fill is not None,
                             width=1 if fill else 2, frame=frame)
                 for name, fill, frame, _ in MARKERS}
pin_layers = {groups: layer(legend, color) for color, legend, groups in PIN_KINDS}
other_pin_layer = layer("other pins", 0x7f7f7f)
label_layer = layer("labels", 0x000000, fill=False, width=0)

top.shapes(outline_layer).insert(box(*die))
for name, boxes in regions.items():
    for x0, y0, x1, y1 in boxes:
        top.shapes(outline_layer).insert(box(x0, y0, x1, y1))

# Cells by region, and the clock cells and spares as markers on top
used_spares = set()
if arguments.used_spares:
    with open(arguments.used_spares) as handle:
        used_spares = {line.strip() for line in handle if line.strip()}
counts = {name: 0 for name, *_ in MARKERS}
# Each spare group carries one tie cell (spare_*_tie), which is drawn with the spares and counted apart
spare_ties = 0
marked = []
for name, master, x, y, orient, region in cells:
    kind = classes.get(master, [])
    if master not in sizes or "SPACER" in kind or "WELLTAP" in kind or "ENDCAP" in kind:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    shape = box(x, y, x + width, y + height)
    if kind[:1] == ["BLOCK"]:
        top.shapes(macro_layer).insert(shape)
        top.shapes(outline_layer).insert(shape)
        continue
    top.shapes(region_layers.get(region, outside_layer)).insert(shape)
    if name in used_spares:
        marker = "used spare"
    elif name.startswith("spare_"):
        marker = "spare"
    elif master.startswith("ICG"):
        marker = "bank gate" if re.search(r"\.u_(read|write|b[234](_data)?)_gate\.", name) else "gate"
    elif name.startswith("clock_tap_port_"):
        marker = "port tap"
    elif name.startswith("clock_tap_"):
        marker = "tap"
    elif name in ("smp_clk_trunk", "smp_clk_ungated") or name.startswith("clock_branch_"):
        marker = "trunk"
    else:
        continue
    counts[marker] += 1
    if marker == "spare" and name.endswith("_tie"):
        spare_ties += 1
    marked.append((marker, x + width / 2, y + height / 2))

for points in trunk_wires:
    top.shapes(trunk_layer).insert(db.DPath([db.DPoint(x, y) for x, y in points], 0.8))

for marker, _, _, size in MARKERS:
    half = size / 2
    for kind, x, y in marked:
        if kind != marker:
            continue
        if marker == "port tap":
            shape = db.DPolygon([db.DPoint(x - half, y), db.DPoint(x, y + half), db.DPoint(x + half, y),
                                 db.DPoint(x, y - half)])
        else:
            shape = box(x - half, y - half, x + half, y + half)
        top.shapes(marker_layers[marker]).insert(shape)

# Pins by edge, as ticks outside the die
x0, y0, x1, y1 = die
tick = 3.0
edges = {"west": [], "east": [], "north": [], "south": []}
for name, _, x, y in pins:
    group = re.sub(r"\[\d+\]$", "", name)
    target = next((index for groups, index in pin_layers.items() if group in groups), other_pin_layer)
    gaps = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    edge = min(gaps, key=gaps.get)
    edges[edge].append((group, x, y))
    if edge in ("west", "east"):
        outer = x0 - tick if edge == "west" else x1 + tick
        shape = box(outer, y - 0.12, x0 if edge == "west" else x1, y + 0.12)
    else:
        outer = y1 + tick if edge == "north" else y0 - tick
        shape = box(x - 0.12, outer, x + 0.12, y1 if edge == "north" else y0)
    top.shapes(target).insert(shape)

# Labels
# Full-height regions are named high up, away from the trunk across the middle, FRONT above CLASS.
for name, boxes in regions.items():
    left, bottom, right, upper = max(boxes, key=lambda b: (b[2] - b[0]) * (b[3] - b[1]))
    height = {"FRONT": 0.93, "CLASS": 0.8, "READ": 0.85, "HIST": 0.75}.get(name, 0.5)
    text(name, (left + right) / 2, bottom + height * (upper - bottom), 3.2, db.HAlign.HAlignCenter)

for group, x, y in edges["west"] + edges["east"] + edges["north"]:
    if group.endswith("_clk") and group == re.sub(r"\[\d+\]$", "", group):
        if x < x0 + 1:
            text(group, x0 - tick - 1, y, 3.0, db.HAlign.HAlignRight)
        elif x > x1 - 1:
            text(group, x1 + tick + 1, y)
        else:
            text(group, x - 1, y1 + tick + 6, 3.0, db.HAlign.HAlignRight, db.VAlign.VAlignBottom)


def span(entries, prefix, axis):
    values = [entry[axis] for entry in entries if entry[0].startswith(prefix) and not entry[0].endswith("_clk")]
    return (min(values), max(values), len(values)) if values else None


edge_labels = [("west", "smp_", 2, None), ("east", "rd_", 2, None), ("north", "cfg_", 1, "cfg"),
               ("north", "scan_", 1, "scan")]
for edge, prefix, axis, label in edge_labels:
    found = span(edges[edge], prefix, axis)
    if not found:
        continue
    low, high, count = found
    if edge == "west":
        count += span(edges[edge], "dec_", axis)[2]
        text(f"{count} pins", x0 - tick - 1, y1 - 8, 3.0, db.HAlign.HAlignRight)
    elif edge == "east":
        text(f"{count} pins", x1 + tick + 1, high + 4)
    elif prefix == "cfg_":
        text(f"{label} {count}", (low + high) / 2, y1 + tick + 1, 3.0, db.HAlign.HAlignCenter, db.VAlign.VAlignBottom)
    else:
        text(f"{label} {count}", low, y1 + tick + 6, 3.0, db.HAlign.HAlignLeft, db.VAlign.VAlignBottom)

# Legend to the east of the die
legend_x = x1 + 24
legend_y = y1 - 2
step = 6.0
entries = [("region", name, region_layers[name]) for name in ("FRONT", "CLASS", "CONTROL", "HIST", "READ")]
entries += [("lanes", "LANE0 to LANE7", (region_layers["LANE0"], region_layers["LANE1"])),
            ("region", "no region", outside_layer), ("region", "SRAM", macro_layer), ("gap", "", None),
            ("wire", "smp_clk trunk and branch wires", trunk_layer)]
labels = {"trunk": "trunk and branch buffers", "gate": "regional gates", "bank gate": "port and stage gates",
          "port tap": "port register taps",
          "tap": "region taps", "spare": "spare cells", "used spare": "spare cells of the change"}
for name, _, _, size in MARKERS:
    if name == "used spare" and not used_spares:
        continue
    label = f"{labels[name]} ({counts[name]})"
    if name == "spare":
        label = f"spare cells ({counts[name] - spare_ties:,}), group ties ({spare_ties})"
    entries.append(("marker", label, (marker_layers[name], size, name)))
entries.append(("gap", "", None))
for color, legend, groups in PIN_KINDS:
    entries.append(("pin", legend, pin_layers[groups]))
y = legend_y + step
for kind, label, target in entries:
    y -= step * (1.4 if kind == "pin" else 1)
    if kind == "lanes":
        top.shapes(target[0]).insert(box(legend_x, y - 2, legend_x + 5, y + 2))
        top.shapes(target[1]).insert(box(legend_x + 5, y - 2, legend_x + 10, y + 2))
    elif kind == "region" or kind == "pin":
        top.shapes(target).insert(box(legend_x, y - 2, legend_x + 10, y + 2))
    elif kind == "wire":
        top.shapes(target).insert(db.DPath([db.DPoint(legend_x, y), db.DPoint(legend_x + 10, y)], 0.8))
    elif kind == "marker":
        index, size, name = target
        half = size / 2
        centre = legend_x + 5
        if name == "port tap":
            shape = db.DPolygon([db.DPoint(centre - half, y), db.DPoint(centre, y + half),
                                 db.DPoint(centre + half, y), db.DPoint(centre, y - half)])
        else:
            shape = box(centre - half, y - half, centre + half, y + half)
        top.shapes(index).insert(shape)
    if kind == "gap":
        continue
    text(label, legend_x + 13, y, 2.8)
    if kind == "pin":
        groups = next(groups for _, legend, groups in PIN_KINDS if legend == label)
        for start in range(0, len(groups), 4):
            if start:
                y -= 2.8
            text(", ".join(groups[start:start + 4]), legend_x + 13, y - 3.4, 2.2)

shown = dict(counts, spare=counts["spare"] - spare_ties)
print("picture_placement: " + ", ".join(f"{labels[name]} {count}" for name, count in shown.items())
      + f", spare group ties {spare_ties}, trunk wire segments {len(trunk_wires)}, signal pins {len(pins)}")
if counts["spare"] == 0:
    print("picture_placement: no spare cells (spare_*) in this database")
if counts["used spare"] != len(used_spares):
    sys.exit(f"picture_placement: {len(used_spares) - counts['used spare']} of the used spare cells are not in the database")


# Rendering
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for index, color, fill, width, pattern, frame in layer_styles:
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = index
    properties.source_cellview = 0
    properties.fill_color = color
    properties.frame_color = frame
    properties.dither_pattern = pattern if fill else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

area = db.DBox(x0 - 26, y0 - 4, legend_x + 112, y1 + 14)
height = int(arguments.width * area.height() / area.width())
view.save_image_with_options(arguments.out, arguments.width, height, 0, 1, 0, area, False)
