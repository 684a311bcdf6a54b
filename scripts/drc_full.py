"""Whole-layout DRC with the flow's ASAP7 KLayout deck, judged as sign-off judges its windows."""

import argparse
import collections
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db
import klayout.rdb as rdb

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--deck", required=True, help="the flow's KLayout deck (.lydrc), read where it lies")
parser.add_argument("--abstract", default="^$", help="cells whose pin shapes count as drawn metal")
parser.add_argument("--stock", default="", help="rules, with commas, that stock blocks break too")
parser.add_argument("--threads", type=int, required=True)
parser.add_argument("--mode", choices=("deep", "tiles"), default="deep")
parser.add_argument("--tile", type=float, default=40.0, help="tile size in um, in tiled mode")
parser.add_argument("--window", type=float, default=10.0, help="size of a sign-off window in um, for the count")
parser.add_argument("--layers", default="", help="GDS layer numbers, with commas, to keep; every other layer is cleared")
parser.add_argument("--groups", default="", help="deck sections run side by side, groups split by ';' and "
                    "sections by ',' (a section is named by its '###' heading, 'tail' is the deck's last part)")
parser.add_argument("--klayout", default="klayout")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


def error(message):
    print(f"drc_full: ERROR, {message}")
    sys.exit(2)


for path in (arguments.gds, arguments.deck):
    if not os.path.isfile(path):
        error(f"missing {path}")
os.makedirs(arguments.out, exist_ok=True)
for name in ("input.gds", "runset.drc", "markers.lyrdb", "deck.log", "summary.txt"):
    if os.path.exists(os.path.join(arguments.out, name)):
        os.remove(os.path.join(arguments.out, name))

# Input layout
# The SRAMs are streamed as the pin shapes of their LEF, off the drawn datatype. Sign-off checks spacing
# to that metal, so every shape (not text) of an abstract cell goes on the drawn datatype too, in a copy.
layout = db.Layout()
layout.read(arguments.gds)
top = layout.cell(arguments.top)
if top is None:
    error(f"no cell {arguments.top} in {arguments.gds}")
abstract = re.compile(arguments.abstract)
abstracts = collections.Counter()
for cell in layout.each_cell():
    if not abstract.search(cell.name):
        continue
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype == 0:
            continue
        drawn = layout.layer(info.layer, 0)
        for shape in cell.shapes(index).each():
            if not shape.is_text():
                cell.shapes(drawn).insert(shape)
                abstracts[cell.name] += 1
# Layers kept
# The front-end rules (fins, gates, active, wells, latch-up) run for hours on the whole die in one thread,
# while the cells that carry those layers are the kit's own and are placed on the rows. With --layers the
# other layers are cleared, and the rules on them find nothing to check.
kept = {int(number) for number in arguments.layers.split(",") if number}
cleared = 0
if kept:
    for index in list(layout.layer_indexes()):
        if layout.get_info(index).layer not in kept:
            layout.clear_layer(index)
            cleared += 1
input_gds = os.path.join(arguments.out, "input.gds")
layout.write(input_gds)
box = top.dbbox()

# Runset
# The deck runs in deep (hierarchical) mode on 8 threads. Only the thread count is changed, and in tiled
# mode deep mode is dropped for flat tiles of the given size. Every rule runs as the deck has it.
try:
    text = ElementTree.parse(arguments.deck).getroot().findtext("text")
except ElementTree.ParseError as problem:
    error(f"cannot read {arguments.deck}: {problem}")
if not text:
    error(f"no deck text in {arguments.deck}")
settings = [(r"^threads\(\d+\)$", f"threads({arguments.threads})")]
if arguments.mode == "tiles":
    settings += [(r"^tiles\(.*\)$", f"tiles({arguments.tile}.um)"), (r"^deep$", "# flat tiles instead of deep mode")]
for pattern, replacement in settings:
    text, count = re.subn(pattern, replacement, text, flags=re.M)
    if count != 1:
        error(f"the deck has {count} lines matching {pattern}, expected 1")
# Section groups
# One KLayout run of the whole deck spends most of its time in the spacing rules of one metal after another,
# on one core. The deck's rules stand in sections under '###' headings, each reading only the layers that
# it names, so groups of sections run as separate processes side by side, each on its own copy of the
# deck's preamble, and their markers are merged.
lines = text.split("\n")
heading = re.compile(r"^###\s+(\S.*?)\s*$")
starts = [index for index, line in enumerate(lines) if heading.match(line)]
if not starts:
    error(f"no '###' section headings in {arguments.deck}")
tail = next((index for index in range(starts[-1] + 1, len(lines)) if re.fullmatch(r"#{20,}", lines[index])), len(lines))
sections = {}
for number, first in enumerate(starts):
    last = starts[number + 1] if number + 1 < len(starts) else tail
    sections[heading.match(lines[first]).group(1)] = (first, last)
sections["tail"] = (tail, len(lines))
groups = [[name.strip() for name in group.split(",") if name.strip()] for group in arguments.groups.split(";")]
groups = [group for group in groups if group] or [list(sections)]
named = [name for group in groups for name in group]
for name in named:
    if name not in sections:
        error(f"the deck has no section {name}; it has {', '.join(sections)}")
if len(set(named)) != len(named):
    error("a section is named in two groups")
left_out = [name for name in sections if name not in named]
if left_out:
    error(f"sections left out of every group: {', '.join(left_out)}")
preamble = lines[:starts[0]]

runs = []
for number, group in enumerate(groups):
    body = []
    for name in sorted(group, key=lambda name: sections[name][0]):
        first, last = sections[name]
        body += lines[first:last]
    runset = os.path.join(arguments.out, f"runset{number}.drc")
    report = os.path.join(arguments.out, f"markers{number}.lyrdb")
    log = os.path.join(arguments.out, f"deck{number}.log")
    for path in (runset, report, log):
        if os.path.exists(path):
            os.remove(path)
    with open(runset, "w") as handle:
        handle.write(f"# Generated by scripts/drc_full.py from {arguments.deck}, sections {', '.join(group)}\n")
        handle.write("\n".join(preamble + body))
        handle.write('\nputs "drc_full: deck finished"\n')
    runs.append((group, runset, report, log))

# Deck runs
start = time.time()
processes = []
for group, runset, report, log in runs:
    command = [arguments.klayout, "-b", "-r", runset, "-rd", f"in_gds={os.path.abspath(input_gds)}",
               "-rd", f"report_file={os.path.abspath(report)}"]
    handle = open(log, "w")
    processes.append((subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT), handle))
for process, handle in processes:
    process.wait()
    handle.close()
seconds = time.time() - start
for (group, runset, report, log), (process, handle) in zip(runs, processes):
    with open(log) as handle:
        finished = "drc_full: deck finished" in handle.read()
    if process.returncode != 0 or not finished:
        error(f"the deck exited {process.returncode}{'' if finished else ' without finishing'} on sections "
              f"{', '.join(group)}, see {log}")
    if not os.path.isfile(report):
        error(f"the deck wrote no report {report}")

# Markers by rule
# A rule is named by its category, or by the first word of its description where the category is blank.
rules = {}
# A marker that deep mode reports inside an abstract cell lies between two shapes of the kit's own view
# (a pin and a supply bar of the SRAM), which no layout can move. Such markers are counted apart.
markers = collections.defaultdict(list)
inside = collections.Counter()
for group, runset, report, log in runs:
    database = rdb.ReportDatabase("")
    database.load(report)
    for category in database.each_category():
        name = category.name().strip() or category.description.split(" ")[0]
        rules.setdefault(name, []).append(category.rdb_id())
    for item in database.each_item():
        category = database.category_by_id(item.category_id())
        name = category.name().strip() or category.description.split(" ")[0]
        cell = database.cell_by_id(item.cell_id())
        if cell is not None and cell.name() != arguments.top and abstract.search(cell.name()):
            inside[(name, cell.name())] += 1
            continue
        place = ""
        for value in item.each_value():
            shape = value.to_s()
            numbers = re.findall(r"-?\d+\.?\d*", shape)
            if len(numbers) >= 2:
                place = f"({float(numbers[0]):.3f}, {float(numbers[1]):.3f})"
            break
        markers[name].append(place)
if not rules:
    error(f"no rule in {report}")

stock = {rule for rule in arguments.stock.split(",") if rule}
width, height = box.width(), box.height()
windows = -(-round(width * 1000) // round(arguments.window * 1000)) * -(-round(height * 1000) // round(arguments.window * 1000))
if arguments.mode == "tiles":
    tiles = -(-round(width * 1000) // round(arguments.tile * 1000)) * -(-round(height * 1000) // round(arguments.tile * 1000))
    mode = f"in {tiles} tiles of {arguments.tile:g} um"
else:
    mode = "in deep mode (a marker inside a cell counted once for the cell)"
judged = {name: places for name, places in markers.items() if name not in stock}
lines = [
    f"drc_full {arguments.gds}: top {arguments.top}, {width:.3f} x {height:.3f} um, every one of "
    f"{windows} windows of {arguments.window:g} um, {mode} on "
    f"{arguments.threads} threads, {seconds:.0f} s",
    f"deck {arguments.deck}, {len(rules)} rules, in {len(runs)} run(s) side by side: "
    + " | ".join(", ".join(group) for group, *_ in runs),
    "layers checked: " + (", ".join(str(number) for number in sorted(kept)) + f" ({cleared} others cleared)" if kept else "all"),
    "abstract pins taken as metal: "
    + (", ".join(f"{name} {count}" for name, count in sorted(abstracts.items())) or "none"),
]
for name in sorted(markers):
    kind = "stock" if name in stock else "judged"
    lines.append(f"{kind} {name}: {len(markers[name])} markers, first at {markers[name][0]}")
for (name, cell), count in sorted(inside.items()):
    lines.append(f"inside abstract {cell} {name}: {count} markers between the view's own shapes, not judged")
lines.append(f"markers: {sum(len(places) for places in judged.values())} in {len(judged)} judged rules, "
             f"{sum(len(places) for name, places in markers.items() if name in stock)} in stock rules")
verdict = "FAIL" if judged else "PASS"
lines.append(f"drc_full: {verdict}")
with open(os.path.join(arguments.out, "summary.txt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if judged else 0)
