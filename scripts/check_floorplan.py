#!/usr/bin/env python3
"""Hold the placed eacc layout and the flow's settings to the floorplan and scan targets of the plan."""

import argparse
import glob
import os
import re
import sys

ASPECT = 1.5
ASPECT_TOLERANCE = 0.02
UTILIZATION = 62.0
UTILIZATION_TOLERANCE = 3.0
MACRO = "fakeregfile_128x64"
MACRO_COUNT = 27
MACRO_ORIENT = "N"
HALO_X = 1.08
HALO_Y = 0.54
CLOCK_MIDDLE_TOLERANCE = 0.05
ROUTING_LAYERS = ("M2", "M7")
PIN_SIDES = [("smp_", "west"), ("dec_", "west"), ("rd_", "east"), ("cfg_", "north"), ("scan_", "north")]
CHAIN_CLOCKS = ["smp_clk"] * 6 + ["rd_clk", "cfg_clk"]
FLOP = re.compile(r"^(DFF|SDF)")
SCAN_FLOP = re.compile(r"^SDFH")
SPARE = re.compile(r"^spare_")
SPARE_GROUP = re.compile(r"^(spare_[A-Z0-9]+_[0-9]+)_")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
GATE = re.compile(r"^ICG")


class CheckError(Exception):
    pass


# LEF

def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")
        block = None
        site = None
        pin = None
        for line in lines:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                block = {"name": words[1], "class": "", "size": None, "pins": {}}
                masters[words[1]] = block
                pin = None
            elif block is None and words[0] == "SITE" and len(words) == 2:
                site = words[1]
            elif site is not None:
                if words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif words[0] == "END":
                    site = None
            elif block is not None:
                if words[0] == "CLASS" and pin is None:
                    block["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and pin is None:
                    block["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    block["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    block["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == block["name"]:
                        block = None
                        pin = None
    return masters, sites


# DEF

def def_statements(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    statement = []
    for line in text.splitlines():
        stripped = line.strip()
        if stripped.startswith("#"):
            continue
        if re.match(r"^END\s+\w+$", stripped):
            if statement:
                yield statement
                statement = []
            yield stripped.split()
            continue
        for word in stripped.split():
            if word == ";":
                yield statement
                statement = []
            elif word.endswith(";") and not word.endswith("\\;"):
                statement.append(word[:-1])
                yield statement
                statement = []
            else:
                statement.append(word)
    if statement:
        yield statement


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def connections(words):
    found = []
    index = 0
    while index < len(words) and words[index] != "+":
        if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
            found.append((unescape(words[index + 1]), unescape(words[index + 2])))
            index += 4
        else:
            index += 1
    return found


def placement(words):
    for status in ("PLACED", "FIXED", "COVER"):
        if status in words:
            at = words.index(status)
            try:
                return status, int(words[at + 2]), int(words[at + 3]), words[at + 5]
            except (IndexError, ValueError):
                raise CheckError(f"unreadable placement in '{' '.join(words[:12])}'")
    return "UNPLACED", None, None, None


def read_def(path):
    layout = {"units": None, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {}}
    section = None
    for words in def_statements(path):
        if not words:
            continue
        head = words[0]
        if section is None:
            if head == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                layout["units"] = int(words[3])
            elif head == "DIEAREA":
                points = [(int(words[at + 1]), int(words[at + 2])) for at in range(1, len(words)) if words[at] == "("]
                xs = [point[0] for point in points]
                ys = [point[1] for point in points]
                layout["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif head == "ROW":
                try:
                    site, x, y = words[2], int(words[3]), int(words[4])
                    count_x, count_y = int(words[7]), int(words[9])
                    step_x, step_y = (int(words[11]), int(words[12])) if "STEP" in words else (0, 0)
                except (IndexError, ValueError):
                    raise CheckError(f"unreadable row '{' '.join(words)}'")
                layout["rows"].append((site, x, y, count_x, count_y, step_x, step_y))
            elif head in ("COMPONENTS", "PINS", "NETS"):
                section = head
            elif head in ("SPECIALNETS", "BLOCKAGES", "VIAS", "GROUPS", "REGIONS", "PROPERTYDEFINITIONS",
                          "NONDEFAULTRULES", "SCANCHAINS", "FILLS", "STYLES"):
                section = "skip:" + head
            continue
        if head == "END":
            section = None
            continue
        if section.startswith("skip:") or head != "-":
            continue
        name = unescape(words[1])
        if section == "COMPONENTS":
            status, x, y, orient = placement(words)
            layout["components"][name] = {"master": words[2], "status": status, "x": x, "y": y, "orient": orient}
        elif section == "PINS":
            pin = {"net": None, "direction": None, "use": "SIGNAL", "shape": None, "status": "UNPLACED"}
            for at, word in enumerate(words):
                if word == "+" and at + 1 < len(words):
                    key = words[at + 1]
                    if key == "NET":
                        pin["net"] = unescape(words[at + 2])
                    elif key == "DIRECTION":
                        pin["direction"] = words[at + 2]
                    elif key == "USE":
                        pin["use"] = words[at + 2]
                    elif key == "LAYER" and pin["shape"] is None:
                        try:
                            opening = words.index("(", at)
                            pin["shape"] = (int(words[opening + 1]), int(words[opening + 2]),
                                            int(words[opening + 5]), int(words[opening + 6]))
                        except (IndexError, ValueError):
                            raise CheckError(f"unreadable pin shape of {name}")
            pin["status"], pin["x"], pin["y"], pin["orient"] = placement(words)
            layout["pins"][name] = pin
        elif section == "NETS":
            layout["nets"][name] = connections(words[2:])
    for key, label in (("units", "UNITS"), ("die", "DIEAREA")):
        if layout[key] is None:
            raise CheckError(f"{path} has no {label}")
    if not layout["rows"]:
        raise CheckError(f"{path} has no ROW")
    if not layout["components"]:
        raise CheckError(f"{path} has no COMPONENTS")
    return layout


def oriented(width, height, orient):
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


def rotate_shape(shape, orient):
    x1, y1, x2, y2 = shape
    turned = {
        "N": (x1, y1, x2, y2), "S": (-x2, -y2, -x1, -y1), "E": (y1, -x2, y2, -x1), "W": (-y2, x1, -y1, x2),
        "FN": (-x2, y1, -x1, y2), "FS": (x1, -y2, x2, -y1), "FE": (y1, x1, y2, x2), "FW": (-y2, -x2, -y1, -x1),
    }
    return turned.get(orient, shape)


# Settings

def read_settings(path):
    values = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    for line in lines:
        line = line.split("#", 1)[0].strip()
        match = re.match(r"^(?:export\s+|override\s+)*([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|::=|=)\s*(.*)$", line)
        if match:
            name, operator, value = match.groups()
            if operator == "?=" and name in values:
                continue
            values[name] = value.strip()
    return values


def setting(values, name):
    if name not in values:
        raise CheckError(f"the settings do not set {name}")
    value = values[name]
    if "$" in value:
        raise CheckError(f"{name} = {value} needs make to evaluate it")
    return value


# Checks

class Report:
    def __init__(self):
        self.rows = []

    def add(self, item, target, measured, verdict, detail=()):
        self.rows.append((item, target, measured, verdict, list(detail)))

    def show(self):
        widths = [max(len(row[column]) for row in self.rows + [("item", "target", "measured", "result")])
                  for column in range(4)]
        print("  ".join(word.ljust(widths[column]) for column, word in
                        enumerate(("item", "target", "measured", "result"))).rstrip())
        for item, target, measured, verdict, detail in self.rows:
            print("  ".join(word.ljust(widths[column]) for column, word in
                            enumerate((item, target, measured, verdict))).rstrip())
            for line in detail[:12]:
                print(" " * (widths[0] + 2) + line)
            if len(detail) > 12:
                print(" " * (widths[0] + 2) + f"... and {len(detail) - 12} more")

    def failed(self):
        return [row for row in self.rows if row[3] != "pass"]


def check(arguments):
    report = Report()
    settings = read_settings(arguments.settings)
    if arguments.lef_dir is None:
        raise CheckError("FLOW_HOME is not set, so the kit's LEFs cannot be found (or give --lef-dir)")
    cell_lefs = sorted(glob.glob(os.path.join(arguments.lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
    if not cell_lefs:
        raise CheckError(f"no cell LEFs in {arguments.lef_dir}")
    lefs = ([os.path.join(arguments.lef_dir, "asap7_tech_1x_201209.lef")] + cell_lefs
            + [os.path.join(arguments.lef_dir, MACRO + ".lef")] + (arguments.extra_lef or []))
    masters, sites = read_lefs(lefs)
    layout = read_def(arguments.def_file)
    scale = float(layout["units"])

    def um(value):
        return value / scale

    # core from the rows
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in layout["rows"]:
        if sites.get(site) is None:
            raise CheckError(f"row site {site} is not in the LEFs")
        width, height = sites[site]
        boxes.append((x, y, x + (count_x - 1) * step_x + round(width * scale),
                      y + (count_y - 1) * step_y + round(height * scale)))
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))
    core_width, core_height = um(core[2] - core[0]), um(core[3] - core[1])

    # aspect
    ratio = core_height / core_width
    good = abs(ratio / ASPECT - 1) <= ASPECT_TOLERANCE
    report.add("aspect", f"height/width {ASPECT} +-{ASPECT_TOLERANCE:.0%}",
               f"{ratio:.3f} (core {core_width:.2f} x {core_height:.2f} um)", "pass" if good else "FAIL")

    # instances by kind
    missing = sorted({item["master"] for item in layout["components"].values() if item["master"] not in masters})
    if missing:
        raise CheckError("masters missing from the LEFs: " + ", ".join(missing[:10]))
    unplaced = [name for name, item in layout["components"].items() if item["status"] == "UNPLACED"]
    cells = {}
    macros = {}
    area = 0.0
    for name, item in layout["components"].items():
        master = masters[item["master"]]
        kind = master["class"].split()
        if master["size"] is None:
            raise CheckError(f"master {item['master']} has no SIZE")
        if kind[:2] == ["CORE", "SPACER"]:
            continue
        area += master["size"][0] * master["size"][1]
        if kind and kind[0] == "BLOCK":
            macros[name] = item
        elif item["status"] != "UNPLACED":
            cells[name] = item
    report.add("placed", "every instance", f"{len(unplaced)} unplaced", "pass" if not unplaced else "FAIL",
               unplaced)

    # utilization
    utilization = 100.0 * area / (core_width * core_height)
    good = abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE
    report.add("utilization", f"{UTILIZATION:.0f}% +-{UTILIZATION_TOLERANCE:.0f} (cells, taps, macros)",
               f"{utilization:.1f}% ({area:.0f} of {core_width * core_height:.0f} um2)", "pass" if good else "FAIL")
    value = setting(settings, "CORE_UTILIZATION")
    try:
        good = abs(float(value) - UTILIZATION) <= UTILIZATION_TOLERANCE
    except ValueError:
        raise CheckError(f"CORE_UTILIZATION = {value} is not a number")
    report.add("CORE_UTILIZATION", f"{UTILIZATION:.0f} +-{UTILIZATION_TOLERANCE:.0f}", value,
               "pass" if good else "FAIL")

    # macros
    placed_macros = {name: item for name, item in macros.items() if item["master"] == MACRO}
    others = sorted(name for name, item in macros.items() if item["master"] != MACRO)
    count_detail = [] if len(placed_macros) == MACRO_COUNT else [f"{len(placed_macros)} of {MACRO}, {MACRO_COUNT} planned"]
    report.add("macros", f"{MACRO_COUNT} x {MACRO}", f"{len(placed_macros)}" + (f", {len(others)} others" if others else ""),
               "pass" if len(placed_macros) == MACRO_COUNT and not others else "FAIL",
               count_detail + [f"{name} is no {MACRO}" for name in others])
    turned = sorted(f"{name} {item['orient']}" for name, item in placed_macros.items()
                    if item["orient"] != MACRO_ORIENT)
    report.add("macro orientation", f"{MACRO_ORIENT} (R0)", f"{len(turned)} turned", "pass" if not turned else "FAIL",
               turned)
    macro_boxes = {}
    for name, item in macros.items():
        if item["x"] is None:
            continue
        width, height = oriented(*masters[item["master"]]["size"], item["orient"])
        macro_boxes[name] = (item["x"], item["y"], item["x"] + round(width * scale), item["y"] + round(height * scale))
    outside = sorted(name for name, box in macro_boxes.items()
                     if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3])
    report.add("macros in core", "inside", f"{len(outside)} outside", "pass" if not outside else "FAIL", outside)
    names = sorted(macro_boxes)
    overlaps = []
    for first_index, first in enumerate(names):
        for second in names[first_index + 1:]:
            a, b = macro_boxes[first], macro_boxes[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                overlaps.append(f"{first} and {second}")
    report.add("macro overlap", "none", f"{len(overlaps)} pairs", "pass" if not overlaps else "FAIL", overlaps)

    # halos
    halo_x, halo_y = round(HALO_X * scale), round(HALO_Y * scale)
    halos = [(name, (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y))
             for name, box in macro_boxes.items()]
    intruders = []
    for name, item in cells.items():
        width, height = oriented(*masters[item["master"]]["size"], item["orient"])
        box = (item["x"], item["y"], item["x"] + round(width * scale), item["y"] + round(height * scale))
        for macro, halo in halos:
            if box[0] < halo[2] and halo[0] < box[2] and box[1] < halo[3] and halo[1] < box[3]:
                intruders.append(f"{name} ({item['master']}) in the halo of {macro}")
                break
    report.add("halos", f"no cell within {HALO_X} um W/E, {HALO_Y} um S/N", f"{len(intruders)} cells",
               "pass" if not intruders else "FAIL", intruders)

    # pins
    die = layout["die"]
    wrong = []
    sides = {}
    for name, pin in sorted(layout["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        expected = next((side for prefix, side in PIN_SIDES if name.startswith(prefix)), None)
        if pin["x"] is None or pin["shape"] is None:
            wrong.append(f"{name} is not placed")
            continue
        shape = rotate_shape(pin["shape"], pin["orient"])
        box = (pin["x"] + shape[0], pin["y"] + shape[1], pin["x"] + shape[2], pin["y"] + shape[3])
        side = ("west" if box[0] <= die[0] else "east" if box[2] >= die[2] else
                "north" if box[3] >= die[3] else "south" if box[1] <= die[1] else "inside")
        sides[side] = sides.get(side, 0) + 1
        if expected is None:
            wrong.append(f"{name} has no planned edge")
        elif side != expected:
            wrong.append(f"{name} on {side}, planned {expected}")
        if name == "smp_clk":
            middle = (die[1] + die[3]) / 2
            offset = abs((box[1] + box[3]) / 2 - middle) / (die[3] - die[1])
            if offset > CLOCK_MIDDLE_TOLERANCE:
                wrong.append(f"smp_clk {offset:.0%} of the height from the middle of the west edge")
    if "smp_clk" not in layout["pins"]:
        wrong.append("no smp_clk pin")
    measured = ", ".join(f"{count} {side}" for side, count in sorted(sides.items()))
    report.add("pin edges", "smp_/dec_ W, rd_ E, cfg_/scan_ N; smp_clk mid-west", measured or "no pins",
               "pass" if not wrong and sides else "FAIL", wrong)

    # routing layers
    low, high = setting(settings, "MIN_ROUTING_LAYER"), setting(settings, "MAX_ROUTING_LAYER")
    good = (low, high) == ROUTING_LAYERS
    report.add("routing layers", f"{ROUTING_LAYERS[0]}..{ROUTING_LAYERS[1]}", f"{low}..{high}",
               "pass" if good else "FAIL")

    # scan flops
    # Spare flops are scan flops off the chains: D, SI and SE on their group's tie net (spare_AREA_NN_low).
    # The routed layout check counts the spare groups.
    flops = {name: item for name, item in cells.items() if FLOP.match(item["master"]) and not SPARE.match(name)}
    spares = {name: item for name, item in cells.items() if FLOP.match(item["master"]) and SPARE.match(name)}
    spare_pins = {}
    for net, pins in layout["nets"].items():
        for instance, pin in pins:
            if instance in spares:
                spare_pins[(instance, pin)] = net
    loose_spares = []
    for name, item in sorted(spares.items()):
        if not SCAN_FLOP.match(item["master"]):
            loose_spares.append(f"{name} is a {item['master']}, not a scan flop")
            continue
        group = SPARE_GROUP.match(name)
        tie = f"{group.group(1)}_low" if group else None
        for pin in ("D", "SI", "SE"):
            net = spare_pins.get((name, pin))
            if net != tie:
                loose_spares.append(f"{pin} of {name} on {net or 'no net'}, not on {tie or 'a group tie net'}")
    report.add("spare flops", "scan flops, D SI SE on the group's tie", f"{len(spares)}",
               "FAIL" if loose_spares else "pass", loose_spares)
    plain = sorted(f"{name} ({item['master']})" for name, item in flops.items() if not SCAN_FLOP.match(item["master"]))
    scanned = len(flops) - len(plain)
    if not flops:
        report.add("scan flops", "every flop SDFH", "no flops", "FAIL")
    elif scanned == 0:
        report.add("scan flops", "every flop SDFH", f"0 of {len(flops)}", "OPEN (scan not inserted)")
    else:
        report.add("scan flops", "every flop SDFH", f"{scanned} of {len(flops)}", "pass" if not plain else "FAIL",
                   plain)

    # chains
    check_chains(report, layout, masters, flops)
    return report


def check_chains(report, layout, masters, flops):
    loads = {}
    drivers = {}
    port_of = {}
    for net, pins in layout["nets"].items():
        for instance, pin in pins:
            if instance == "PIN":
                port_of.setdefault(pin, net)
                direction = layout["pins"].get(pin, {}).get("direction")
                (drivers if direction == "INPUT" else loads).setdefault(net, []).append(("PIN", pin))
                continue
            item = layout["components"].get(instance)
            if item is None:
                raise CheckError(f"net {net} names {instance}, which is not a component")
            direction = masters[item["master"]]["pins"].get(pin)
            if direction is None:
                raise CheckError(f"net {net} names pin {pin} of {instance} ({item['master']}), which its LEF lacks")
            (drivers if direction == "OUTPUT" else loads).setdefault(net, []).append((instance, pin))
    net_at = {}
    for net, pins in layout["nets"].items():
        for instance, pin in pins:
            net_at[(instance, pin)] = net

    def master(instance):
        return layout["components"][instance]["master"]

    def clock_root(instance):
        net = net_at.get((instance, "CLK"))
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            found = drivers.get(net, [])
            if len(found) != 1:
                return f"({len(found)} drivers)"
            source, pin = found[0]
            if source == "PIN":
                return pin
            cell = master(source)
            if REPEATER.match(cell):
                net = net_at.get((source, "A"))
            elif GATE.match(cell) and pin == "GCLK":
                net = net_at.get((source, "CLK"))
            else:
                return f"({source})"
        return "(open)"

    def next_hops(net):
        found = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads.get(current, []):
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                elif pin == "SI" and SCAN_FLOP.match(master(instance)):
                    found.append((instance, pin))
                elif REPEATER.match(master(instance)) and pin == "A":
                    output = next((net_at.get((instance, name)) for name, direction in
                                   masters[master(instance)]["pins"].items() if direction == "OUTPUT"), None)
                    if output:
                        queue.append(output)
        return found

    heads = {}
    for index in range(len(CHAIN_CLOCKS)):
        net = port_of.get(f"scan_in[{index}]")
        heads[index] = [hop for hop in next_hops(net) if hop[0] != "PIN"] if net else []
    if not any(heads.values()):
        report.add("scan chains", "8, one clock each", "not stitched", "OPEN (chains: not stitched)")
        return

    problems = []
    chained = set()
    summary = []
    for index, expected in enumerate(CHAIN_CLOCKS):
        if len(heads[index]) != 1:
            problems.append(f"scan_in[{index}] reaches {len(heads[index])} scan inputs")
            continue
        instance = heads[index][0][0]
        length = 0
        clocks = set()
        end = None
        while True:
            if instance in chained:
                problems.append(f"chain {index} meets {instance} a second time")
                break
            chained.add(instance)
            length += 1
            clocks.add(clock_root(instance))
            output = net_at.get((instance, "QN")) or net_at.get((instance, "Q"))
            hops = next_hops(output) if output else []
            if len(hops) != 1:
                problems.append(f"chain {index} forks or stops after {instance} ({len(hops)} next scan inputs)")
                break
            if hops[0][0] == "PIN":
                end = hops[0][1]
                break
            instance = hops[0][0]
        if end is not None and end != f"scan_out[{index}]":
            problems.append(f"chain {index} ends at {end}")
        if clocks != {expected}:
            problems.append(f"chain {index} is clocked by {', '.join(sorted(clocks))}, planned {expected}")
        summary.append(f"{index}:{length}")
    loose = sorted(name for name, item in flops.items() if SCAN_FLOP.match(item["master"]) and name not in chained)
    if loose:
        problems.append(f"{len(loose)} scan flops on no chain, such as {', '.join(loose[:3])}")
    report.add("scan chains", "8, one clock each (0-5 smp, 6 rd, 7 cfg)", "lengths " + " ".join(summary),
               "pass" if not problems else "FAIL", problems)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="?", default="build/eacc/5_place.def", metavar="DEF")
    parser.add_argument("--settings", default="flow/settings.mk")
    flow_home = os.environ.get("FLOW_HOME")
    parser.add_argument("--lef-dir", default=os.path.join(flow_home, "platforms/asap7/lef") if flow_home else None,
                        help="the kit's LEF folder, by default under $FLOW_HOME")
    parser.add_argument("--extra-lef", action="append", help="a LEF read after the kit's, for cells it lacks")
    arguments = parser.parse_args()
    print(f"Floorplan of {arguments.def_file} against the plan, with {arguments.settings}")
    print()
    try:
        report = check(arguments)
    except CheckError as error:
        print(f"check_floorplan: ERROR, {error}")
        return 2
    report.show()
    print()
    failed = report.failed()
    print("check_floorplan: " + ("PASS" if not failed else
                                  "FAIL, " + ", ".join(f"{row[0]} {row[3]}" for row in failed)))
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
