"""Whole-die DRC with the flow's ASAP7 KLayout deck, in tiles, judged as sign-off judges its windows."""

import argparse
import bisect
import collections
import hashlib
import os
import re
import selectors
import shutil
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
parser.add_argument("--abstract", default="^$", help="cells whose pin and obstruction shapes count as drawn metal")
parser.add_argument("--stock", default="", help="rules, with commas, that stock blocks break too")
parser.add_argument("--groups", default="", help="deck sections and their tiles, groups split by ';': "
                    "SECTION,SECTION@WIDTHxHEIGHT+HALO in um, or SECTION,SECTION@die for one run over the whole die "
                    "(a section is named by its '###' heading, 'tail' is the deck's last part)")
parser.add_argument("--workers", type=int, default=6, help="KLayout processes side by side, one thread each")
parser.add_argument("--timeout", type=float, default=1800.0, help="seconds for one tile or whole-die run")
parser.add_argument("--window", type=float, default=10.0, help="size of a sign-off window in um, for the count")
parser.add_argument("--resume", action="store_true", help="keep the runs of an earlier check in --out whose runset "
                    "and layout are unchanged, and run the rest")
parser.add_argument("--klayout", default="klayout")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


def error(message):
    print(f"drc_full: ERROR, {message}")
    sys.exit(2)


for path in (arguments.gds, arguments.deck):
    if not os.path.isfile(path):
        error(f"missing {path}")
if arguments.workers < 1:
    error("--workers must be at least 1")
status_file = os.path.join(arguments.out, "runs.tsv")
earlier = {}
if arguments.resume and os.path.isfile(status_file):
    with open(status_file) as handle:
        for line in handle:
            name, key, verdict, spent = line.rstrip("\n").split("\t")
            earlier[name] = (key, verdict, float(spent))
else:
    shutil.rmtree(arguments.out, ignore_errors=True)
tile_dir = os.path.join(arguments.out, "tiles")
os.makedirs(tile_dir, exist_ok=True)
start = time.time()

# Input layout
# The SRAMs are streamed as the shapes of their LEF, off the drawn datatype. Sign-off checks spacing to
# that metal, so every shape (not text) of an abstract cell goes on the drawn datatype too.
layout = db.Layout()
layout.read(arguments.gds)
top = layout.cell(arguments.top)
if top is None:
    error(f"no cell {arguments.top} in {arguments.gds}")
abstract = re.compile(arguments.abstract)
abstracts = {}
for cell in layout.each_cell():
    if not abstract.search(cell.name) or cell.cell_index() == top.cell_index():
        continue
    shapes = []
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        shapes += [(info.layer, info.datatype, shape.polygon) for shape in cell.shapes(index).each() if not shape.is_text()]
    for layer, datatype, polygon in shapes:
        if datatype != 0:
            cell.shapes(layout.layer(layer, 0)).insert(polygon)
    abstracts[cell.name] = shapes
die = top.bbox()
if die.empty():
    error(f"cell {arguments.top} is empty")

# Deck
try:
    text = ElementTree.parse(arguments.deck).getroot().findtext("text")
except ElementTree.ParseError as problem:
    error(f"cannot read {arguments.deck}: {problem}")
if not text:
    error(f"no deck text in {arguments.deck}")
# Every run is flat on one thread, quiet. The deck's own tiling and deep mode are dropped.
settings = [(r"^threads\(\d+\)$", "threads(1)"), (r"^tiles\(.*\)$", "# no tiles"),
            (r"^tile_borders\(.*\)$", "# no tile borders"), (r"^deep$", "# flat"), (r"^verbose\(true\)$", "verbose(false)")]
for pattern, replacement in settings:
    text, count = re.subn(pattern, replacement, text, flags=re.M)
    if count != 1:
        error(f"the deck has {count} lines matching {pattern}, expected 1")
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
preamble = lines[:starts[0]]

# Groups of sections
groups = []
for part in arguments.groups.split(";") if arguments.groups.strip() else [",".join(sections) + "@die"]:
    names, _, shape = part.rpartition("@")
    names = [name.strip() for name in names.split(",") if name.strip()]
    match = re.fullmatch(r"\s*(?:(die)|([\d.]+)x([\d.]+)\+([\d.]+))\s*", shape)
    if not names or not match:
        error(f"cannot read the group '{part}'")
    if match.group(1):
        groups.append((names, None))
    else:
        width, height, halo = (float(match.group(number)) for number in (2, 3, 4))
        if width <= 0 or height <= 0:
            error(f"the group '{part}' has an empty tile")
        groups.append((names, (width, height, halo)))
named = [name for names, _ in groups for name in names]
for name in named:
    if name not in sections:
        error(f"the deck has no section {name}; it has {', '.join(sections)}")
if len(set(named)) != len(named):
    error("a section is named in two groups")
left_out = [name for name in sections if name not in named]
if left_out:
    error(f"sections left out of every group: {', '.join(left_out)}")

# Reach of a rule line
# A line reaches twice its largest length, because the deck sizes shapes down and up again (M6.W.2, M8.W.5)
# or out and back (ACTIVE.LUP.1). The upper end of a length range of 1 mm or more stands for no limit, and
# 12*27.nm counts as 324 nm.
length = re.compile(r"(\.\.\s*)?(?:(\d+)\s*\*\s*)?(\d+(?:\.\d+)?)\.(nm|um|mm)\b")
scale = {"nm": 0.001, "um": 1.0, "mm": 1000.0}


def reach(line):
    sizes = [0.0]
    for upper, factor, number, unit in length.findall(line):
        size = float(number) * scale[unit] * (int(factor) if factor else 1)
        if upper and size >= 1000.0:
            continue
        sizes.append(size)
    return 2 * max(sizes)


def statements(first, last):
    return [index for index in range(first, last) if lines[index].strip() and not lines[index].lstrip().startswith("#")]


assignment = re.compile(r"^\s*(\w+)\s*=[^=]")
runsets = []
wide = []
latch_lines = []
largest = {}
for number, (names, tiles) in enumerate(groups):
    body = []
    for name in sorted(names, key=lambda name: sections[name][0]):
        first, last = sections[name]
        if tiles is None:
            body += lines[first:last]
            continue
        # Lines that reach past the halo run once over the whole die, each with the layers it names
        halo = tiles[2]
        defined = {}
        for index in range(first, last):
            line = lines[index]
            found = assignment.match(line)
            if index in statements(first, last) and reach(line) > halo:
                if '"ACTIVE.LUP.1"' in line and not found:
                    latch_lines.append(line.strip())
                    body.append(f"# {line.strip()[:60]} ... evaluated at cell level")
                    continue
                if found:
                    error(f"line {index + 1} of the deck ({line.strip()[:60]}) reaches {reach(line):g} um, past the "
                          f"halo of {halo:g} um of section {name}, and defines a layer; give the section a larger halo")
                needed = []
                for word in re.findall(r"\b[a-z_]\w*\b", line):
                    if word in defined and defined[word] not in needed:
                        needed.append(defined[word])
                wide.append((name, [lines[index] for index in sorted(needed)] + [line], reach(line)))
                body.append(f"# {line.strip()[:60]} ... runs over the whole die")
                continue
            if found:
                defined[found.group(1)] = index
            if index in statements(first, last):
                largest[number] = max(largest.get(number, 0.0), reach(line))
            body.append(line)
    runset = os.path.join(arguments.out, f"runset{number}.drc")
    with open(runset, "w") as handle:
        handle.write(f"# Generated by scripts/drc_full.py from {arguments.deck}, sections {', '.join(names)}\n")
        handle.write("\n".join(preamble + body) + "\n")
    runsets.append(runset)
for number, (name, body, distance) in enumerate(wide):
    line = body[-1]
    runset = os.path.join(arguments.out, f"wide{number}.drc")
    with open(runset, "w") as handle:
        handle.write(f"# Generated by scripts/drc_full.py from {arguments.deck}, one line of section {name}\n")
        handle.write("\n".join(preamble + body) + "\n")
    wide[number] = (name, line, distance, runset)
whole_runset = os.path.join(arguments.out, "deck.drc")
with open(whole_runset, "w") as handle:
    handle.write(f"# Generated by scripts/drc_full.py from {arguments.deck}, every section\n")
    handle.write("\n".join(lines) + "\n")

# Tiles
# Each tile is cut from the die with its halo and checked flat. A marker belongs to the tile whose core holds
# the lower left corner of the marker's box, so a marker that two tiles see counts once. The cores on the
# die's edge reach out without end.
dbu = layout.dbu
tasks = []
boxes = []
owners = {}
whole_gds = os.path.join(arguments.out, "input.gds")
for number, (names, tiles) in enumerate(groups):
    if tiles is None:
        tasks.insert(0, (f"g{number}_die", runsets[number], whole_gds, None))
        continue
    width, height, halo = (round(value / dbu) for value in tiles)
    columns = max(1, -(-die.width() // width))
    rows = max(1, -(-die.height() // height))
    for column in range(columns):
        for row in range(rows):
            x0, y0 = die.left + column * width, die.bottom + row * height
            core = (x0 if column else -10**15, y0 if row else -10**15,
                    x0 + width if column + 1 < columns else 10**15, y0 + height if row + 1 < rows else 10**15)
            name = f"g{number}_x{column}_y{row}"
            boxes.append((name, db.Box(x0 - halo, y0 - halo, x0 + width + halo, y0 + height + halo)))
            owners[name] = core
            tasks.append((name, runsets[number], os.path.join(tile_dir, f"{name}.gds"), core))
for number, (name, line, distance, runset) in enumerate(wide):
    tasks.insert(number, (f"wide{number}", runset, whole_gds, None))
options = db.SaveLayoutOptions()
options.add_cell(top.cell_index())
layout.write(whole_gds, options)
if boxes:
    clips = layout.multi_clip(top.cell_index(), [box for _, box in boxes])
    for (name, _), index in zip(boxes, clips):
        layout.cell(index).name = f"drc_tile_{name}"
        options = db.SaveLayoutOptions()
        options.add_cell(index)
        layout.write(os.path.join(tile_dir, f"{name}.gds"), options)

# Abstracts alone
# Each abstract cell is checked by itself with the whole deck, once as drawn and once with every shape
# moved apart from the others. A marker of the first run that the second does not have lies between two
# shapes of the abstract.
placements = collections.defaultdict(list)
iterator = top.begin_instances_rec()
while not iterator.at_end():
    if iterator.inst_cell().name in abstracts:
        placement = iterator.trans() * iterator.inst_trans()
        placements[iterator.inst_cell().name].append(
            db.DCplxTrans(placement.mag, placement.angle, placement.is_mirror(), placement.disp.x * dbu, placement.disp.y * dbu))
    iterator.next()
spread = {}
for name, shapes in abstracts.items():
    size = layout.cell(name).bbox()
    if not shapes:
        continue
    margin = round(5.0 / dbu)
    pitch = max(size.width(), size.height()) + 2 * margin
    columns = max(1, int(len(shapes) ** 0.5))
    for kind in ("own", "apart"):
        single = db.Layout()
        single.dbu = dbu
        cell = single.create_cell(f"drc_abstract_{name}")
        for number, (layer, datatype, polygon) in enumerate(shapes):
            offset = db.Vector((number % columns) * pitch, (number // columns) * pitch) if kind == "apart" else db.Vector()
            cell.shapes(single.layer(layer, 0)).insert(polygon.moved(offset))
        path = os.path.join(tile_dir, f"abstract_{kind}_{name}.gds")
        single.write(path)
        tasks.insert(len(wide), (f"abstract_{kind}_{name}", whole_runset, path, None))
    spread[name] = (pitch, margin, size)

# Worker runs
# Each worker is one KLayout process that runs the tasks it is given on its standard input, one at a time,
# so a tile costs no new start of KLayout. A worker that dies, or a task past its time, fails that task.
worker_script = os.path.join(arguments.out, "worker.rb")
with open(worker_script, "w") as handle:
    handle.write('''$stdout.sync = true
decks = {}
while (line = $stdin.gets)
  name, runset, gds, report = line.chomp.split("\\t")
  begin
    decks[runset] ||= File.read(runset)
    $in_gds = gds
    $report_file = report
    engine = DRC::DRCEngine.new
    engine._start("drc_full #{name}")
    engine.instance_eval(decks[runset], runset)
    engine._finish
    puts "drc_full_task done #{name}"
  rescue Exception => problem
    puts "drc_full_task error #{name} #{problem.message.gsub(/\\s+/, ' ')[0, 300]}"
  end
end
''')
# A run is kept when its runset, the input layout, its tiles and the abstracts are those of the earlier check
def digest(path):
    hashed = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hashed.update(block)
    return hashed.hexdigest()


setup = f"{digest(arguments.gds)} {arguments.top} {arguments.groups} {arguments.abstract}"
keys = {name: hashlib.sha256(f"{digest(runset)} {setup} {name}".encode()).hexdigest() for name, runset, gds, _ in tasks}
results = {}
seconds = {}
kept = []
for name, runset, gds, _ in tasks:
    key, verdict, spent = earlier.get(name, ("", "", 0.0))
    if key == keys[name] and verdict == "done" and os.path.isfile(os.path.join(tile_dir, f"{name}.lyrdb")):
        results[name] = "done"
        seconds[name] = spent
        kept.append(name)
status = open(status_file, "w")
for name in results:
    status.write(f"{name}\t{keys[name]}\tdone\t{seconds[name]:.1f}\n")
status.flush()
queue = collections.deque(task for task in tasks if task[0] not in results)
selector = selectors.DefaultSelector()
workers = {}
launched = 0


def launch():
    global launched
    log = open(os.path.join(arguments.out, f"worker{launched}.log"), "w")
    process = subprocess.Popen([arguments.klayout, "-b", "-r", worker_script], stdin=subprocess.PIPE,
                               stdout=subprocess.PIPE, stderr=log, text=True, bufsize=1)
    launched += 1
    workers[process.pid] = {"process": process, "task": None, "since": 0.0, "log": log, "buffer": ""}
    selector.register(process.stdout, selectors.EVENT_READ, process.pid)
    give(process.pid)


def give(pid):
    worker = workers[pid]
    if not queue:
        worker["task"] = None
        worker["process"].stdin.close()
        return
    name, runset, gds, _ = queue.popleft()
    worker["task"] = name
    worker["since"] = time.time()
    report = os.path.join(tile_dir, f"{name}.lyrdb")
    try:
        worker["process"].stdin.write(f"{name}\t{os.path.abspath(runset)}\t{os.path.abspath(gds)}\t{os.path.abspath(report)}\n")
        worker["process"].stdin.flush()
    except OSError:
        pass


def retire(pid, reason):
    worker = workers.pop(pid)
    selector.unregister(worker["process"].stdout)
    if worker["task"] is not None:
        results[worker["task"]] = reason
    worker["log"].close()
    if queue:
        launch()


for _ in range(min(arguments.workers, len(queue))):
    launch()
while workers:
    for key, _ in selector.select(timeout=1.0):
        pid = key.data
        worker = workers[pid]
        chunk = os.read(worker["process"].stdout.fileno(), 65536).decode(errors="replace")
        if not chunk:
            worker["process"].wait()
            retire(pid, f"the worker exited {worker['process'].returncode}")
            continue
        worker["buffer"] += chunk
        while "\n" in worker["buffer"]:
            line, worker["buffer"] = worker["buffer"].split("\n", 1)
            if not line.startswith("drc_full_task "):
                worker["log"].write(line + "\n")
                continue
            _, verdict, name, *rest = line.split(" ", 3) + [""]
            if name != worker["task"]:
                continue
            results[name] = "done" if verdict == "done" else f"error {' '.join(rest).strip()}"
            seconds[name] = time.time() - worker["since"]
            status.write(f"{name}\t{keys[name]}\t{'done' if verdict == 'done' else 'error'}\t{seconds[name]:.1f}\n")
            status.flush()
            give(pid)
    for pid, worker in list(workers.items()):
        if worker["task"] is not None and time.time() - worker["since"] > arguments.timeout:
            worker["process"].kill()
            worker["process"].wait()
            retire(pid, f"timed out after {arguments.timeout:g} s")
run_seconds = time.time() - start
status.close()


# Markers
def marker_box(value):
    for test, get in (("is_edge_pair", "edge_pair"), ("is_edge", "edge"), ("is_polygon", "polygon"), ("is_box", "box"),
                      ("is_path", "path")):
        if getattr(value, test)():
            shape = getattr(value, get)()
            return shape.bbox().to_itype(dbu), shape
    return None, None


def marker_key(shape):
    if isinstance(shape, db.DEdgePair):
        edges = sorted(marker_key(edge) for edge in (shape.first, shape.second))
        return ("pair",) + tuple(edges)
    if isinstance(shape, db.DEdge):
        ends = sorted(((round(shape.p1.x / dbu), round(shape.p1.y / dbu)), (round(shape.p2.x / dbu), round(shape.p2.y / dbu))))
        return ("edge",) + tuple(ends)
    if isinstance(shape, (db.DPolygon, db.DBox, db.DPath)):
        polygon = db.DPolygon(shape) if isinstance(shape, db.DBox) else shape.polygon if isinstance(shape, db.DPath) else shape
        return ("polygon",) + tuple(sorted((round(point.x / dbu), round(point.y / dbu)) for point in polygon.each_point_hull()))
    return ("other", str(shape))


# A rule is named by its category, or by the first word of its description where the category is blank. A
# few lines of the deck lack the comma between name and description (LIG.LISD.S.6 to S.11, the AUX.1 rules
# of the vias), so their category is the name twice and then the description.
def rule_name(category):
    name = category.name().strip()
    doubled = re.match(r"^(\S+?)\1 : ", name)
    if doubled:
        return doubled.group(1)
    return name or category.description.split(" ")[0]


failures = []
rules = set()


def read_markers(name):
    report = os.path.join(tile_dir, f"{name}.lyrdb")
    if results.get(name) != "done":
        failures.append(f"{name}: {results.get(name, 'never ran')}")
        return None
    if not os.path.isfile(report):
        failures.append(f"{name}: no report {report}")
        return None
    database = rdb.ReportDatabase("")
    try:
        database.load(report)
    except Exception as problem:
        failures.append(f"{name}: cannot read {report}: {problem}")
        return None
    found = []
    for category in database.each_category():
        rules.add(rule_name(category))
    for item in database.each_item():
        rule = rule_name(database.category_by_id(item.category_id()))
        values = list(item.each_value())
        box, shape = marker_box(values[0]) if values else (None, None)
        if box is None:
            failures.append(f"{name}: a {rule} marker of a kind not read")
            continue
        found.append((rule, box, shape))
    return found


markers = []
for name, runset, gds, core in tasks:
    if name.startswith("abstract_"):
        continue
    found = read_markers(name)
    for rule, box, shape in found or []:
        if core is None or (core[0] <= box.left < core[2] and core[1] <= box.bottom < core[3]):
            markers.append((rule, box, shape))

# Markers between two shapes of one abstract, placed as the die places them
own = set()
abstract_lines = []
for name, (pitch, margin, size) in spread.items():
    drawn = read_markers(f"abstract_own_{name}")
    apart = read_markers(f"abstract_apart_{name}")
    if drawn is None or apart is None:
        continue
    alone = set()
    for rule, box, shape in apart:
        column, row = (box.center().x - size.left + margin) // pitch, (box.center().y - size.bottom + margin) // pitch
        back = db.DVector(-column * pitch * dbu, -row * pitch * dbu)
        alone.add((rule, marker_key(shape.moved(back))))
    between = [(rule, shape) for rule, box, shape in drawn if (rule, marker_key(shape)) not in alone]
    for placement in placements[name]:
        for rule, shape in between:
            own.add((rule, marker_key(shape.transformed(placement))))
    abstract_lines.append(f"abstract {name}: {len(placements[name])} placed, {len(abstracts[name])} shapes taken as metal, "
                          f"{len(between)} markers of its own between two of its shapes (of {len(drawn)} when checked alone)")

# Latch-up
# The deck's two ACTIVE.LUP.1 lines size every device diffusion by 30 um and merge the result over the whole
# die, which finished neither whole nor in tiles. They are evaluated here in a stricter form, cell by placed
# cell: the box around the n (p) device diffusion of each placed cell must have a substrate (well) contact
# box, as the lines define them, so near that every point of the device box lies within 30 um of it. Each
# device then reaches a contact after the lines' sizing, so neither line can find a marker. A placed cell
# that fails is reported as an ACTIVE.LUP.1 marker at its device box and judged.
latch_text = []
if latch_lines:
    inputs = {name: (int(layer), int(datatype)) for name, layer, datatype in
              re.findall(r"^\s*(\w+)\s*=\s*input\((\d+),\s*(\d+)\)", "\n".join(lines), re.M)}
    for name in ("nwell", "gate", "active", "nselect", "pselect"):
        if name not in inputs:
            error(f"the deck defines no layer {name}, which the latch-up lines use")
    limit = round(30.0 / dbu)
    kinds = {}

    def cell_boxes(cell):
        if cell.cell_index() in kinds:
            return kinds[cell.cell_index()]
        region = {name: db.Region(cell.begin_shapes_rec(layout.layer(*inputs[name]))) for name in inputs
                  if name in ("nwell", "gate", "active", "nselect", "pselect")}
        device = region["active"].interacting(region["gate"])
        parts = {"n": device & region["nselect"], "p": device & region["pselect"],
                 "n_tap": region["active"] & region["pselect"] - region["nwell"],
                 "p_tap": region["active"] & region["nselect"] & region["nwell"]}
        result = {}
        for kind, part in parts.items():
            if part.is_empty():
                continue
            if kind.endswith("tap"):
                boxes = []
                for polygon in part.merged().each():
                    if not polygon.is_box():
                        error(f"a {kind.replace('_', ' ')} shape of cell {cell.name} is no rectangle")
                    boxes.append(polygon.bbox())
                result[kind] = boxes
            else:
                result[kind] = [part.bbox()]
        kinds[cell.cell_index()] = result
        return result

    devices = {"n": [], "p": []}
    contacts = {"n": [], "p": []}
    placed = 0
    for instance in top.each_inst():
        boxes = cell_boxes(layout.cell(instance.cell_index))
        if not boxes:
            continue
        if instance.size() > 1:
            error(f"an array of {layout.cell(instance.cell_index).name} in the top, which the latch-up form does not read")
        placed += 1
        for kind in ("n", "p"):
            for box in boxes.get(kind, []):
                devices[kind].append(box.transformed(instance.cplx_trans))
            for box in boxes.get(f"{kind}_tap", []):
                contacts[kind].append(box.transformed(instance.cplx_trans))
    if not db.Region(top.shapes(layout.layer(*inputs["active"]))).is_empty():
        error("diffusion drawn in the top cell itself, which the latch-up form does not read")

    def farthest(device, contact):
        reach_x = max(0, contact.left - device.left, device.right - contact.right)
        reach_y = max(0, contact.bottom - device.bottom, device.top - contact.top)
        return max(reach_x, reach_y)

    worst = 0
    beyond = 0
    for kind in ("n", "p"):
        # Contacts in bands of 30 um by their lower edge, each band sorted by x
        band = limit
        bands = collections.defaultdict(list)
        for contact in contacts[kind]:
            bands[contact.bottom // band].append(contact)
        for key in bands:
            bands[key].sort(key=lambda box: box.center().x)
        centers = {key: [box.center().x for box in value] for key, value in bands.items()}
        for device in devices[kind]:
            best = None
            for key in range((device.bottom - limit) // band - 1, (device.top + limit) // band + 2):
                if key not in bands:
                    continue
                at = bisect.bisect_left(centers[key], device.center().x)
                for index in range(max(0, at - 3), min(len(bands[key]), at + 3)):
                    distance = farthest(device, bands[key][index])
                    best = distance if best is None else min(best, distance)
            if best is None or best >= limit:
                # the nearest few of each band may miss a nearer one off the device's row: look at all
                best = min((farthest(device, contact) for contact in contacts[kind]), default=None)
            if best is None or best >= limit:
                beyond += 1
                markers.append(("ACTIVE.LUP.1", device, device.to_dtype(dbu)))
            else:
                worst = max(worst, best)
    rules.add("ACTIVE.LUP.1")
    latch_text.append(f"latch-up ACTIVE.LUP.1 at cell level, in place of the deck's two lines: {len(devices['n'])} n and "
                      f"{len(devices['p'])} p device boxes in {placed} placed cells, {len(contacts['n'])} substrate and "
                      f"{len(contacts['p'])} well contacts, {beyond} beyond 30 um, the farthest point of the others "
                      f"{worst * dbu:.3f} um from its contact")

stock = {rule for rule in arguments.stock.split(",") if rule}
counts = collections.defaultdict(lambda: [0, 0, None])
for rule, box, shape in markers:
    entry = counts[rule]
    if (rule, marker_key(shape)) in own:
        entry[1] += 1
    else:
        entry[0] += 1
        entry[2] = min(entry[2] or (box.left, box.bottom), (box.left, box.bottom))

# Windows
# A sign-off window counts as checked when every tile of every group that overlaps it has finished.
window = round(arguments.window / dbu)
across = -(-die.width() // window)
down = -(-die.height() // window)
missing = set()
for name, runset, gds, core in tasks:
    if name.startswith("abstract_") or results.get(name) == "done":
        continue
    if core is None:
        missing = {(column, row) for column in range(across) for row in range(down)}
        break
    for column in range(across):
        for row in range(down):
            x0, y0 = die.left + column * window, die.bottom + row * window
            if core[0] < x0 + window and x0 < core[2] and core[1] < y0 + window and y0 < core[3]:
                missing.add((column, row))
windows = across * down

output = [
    f"drc_full {arguments.gds}: top {arguments.top}, {die.width() * dbu:.3f} x {die.height() * dbu:.3f} um, "
    f"deck {arguments.deck}, {len(rules)} rules",
    f"windows {windows - len(missing)} of {windows} ({arguments.window:g} um)",
]
for number, (names, tiles) in enumerate(groups):
    count = sum(1 for task in tasks if task[0].startswith(f"g{number}_"))
    if tiles is None:
        output.append(f"group {number}: {', '.join(names)}, flat over the whole die")
    else:
        output.append(f"group {number}: {', '.join(names)}, flat in {count} tiles of {tiles[0]:g} x {tiles[1]:g} um "
                      f"with a halo of {tiles[2]:g} um (largest reach of its lines {largest.get(number, 0.0):.3f} um)")
for name, line, distance, runset in wide:
    output.append(f"whole die, past the halo of section {name} ({distance:g} um): {line.strip()[:70]}")
output += latch_text
output.append(f"{arguments.workers} workers of one thread, {len(tasks)} runs, {run_seconds:.0f} s"
              + (f" ({len(kept)} runs of {sum(seconds[name] for name in kept):.0f} s kept from the earlier "
                 f"check in {arguments.out})" if kept else ""))
slowest = sorted(((name, value) for name, value in seconds.items() if name not in kept), key=lambda item: -item[1])[:3]
output.append("slowest runs: " + ", ".join(f"{name} {value:.0f} s" for name, value in slowest))
output += abstract_lines
if stock:
    output.append(f"stock rules, counted and not judged as sign-off counts its drc_stock_markers: {', '.join(sorted(stock))}")
for rule in sorted(counts):
    judged, apart, place = counts[rule]
    kind = "stock" if rule in stock else "judged"
    text = f"{kind} {rule}: {judged + apart} markers"
    if apart:
        text += f", {apart} between two shapes of one abstract, set apart"
    if judged:
        text += f", {judged} {'counted' if rule in stock else 'judged'}, first at ({place[0] * dbu:.3f}, {place[1] * dbu:.3f})"
    output.append(text)
judged_total = sum(entry[0] for rule, entry in counts.items() if rule not in stock)
judged_rules = sum(1 for rule, entry in counts.items() if rule not in stock and entry[0])
output.append(f"markers: {judged_total} judged in {judged_rules} rules, "
              f"{sum(entry[1] for entry in counts.values())} set apart, "
              f"{sum(entry[0] for rule, entry in counts.items() if rule in stock)} in stock rules")
for failure in failures:
    output.append(f"failed run {failure}")
if not rules and not failures:
    failures.append("no rule in any report")
    output.append("failed: no rule in any report")
verdict = "FAIL" if judged_total or failures or missing else "PASS"
output.append(f"drc_full: {verdict}")
with open(os.path.join(arguments.out, "summary.txt"), "w") as handle:
    handle.write("\n".join(output) + "\n")
print("\n".join(output))
sys.exit(0 if verdict == "PASS" else 1)
